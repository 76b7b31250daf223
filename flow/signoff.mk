# ============================================================================
# signoff.mk : release checks run outside CI
# ============================================================================

SIGNOFF_ROOT   := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SIGNOFF_OUT    := $(SIGNOFF_ROOT)/build/signoff
GRADE          ?= 8
SEED           ?= 1
SIGNOFF_FPGA   := $(SIGNOFF_ROOT)/build/fpga/$(GRADE)
SIGNOFF_NET    := $(SIGNOFF_FPGA)/csv_top.json
SIGNOFF_ROUTED := $(SIGNOFF_FPGA)/seed$(SEED)
YOSYS_SHARE    := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: signoff crossings coverage gate-smoke rate

signoff: crossings coverage gate-smoke rate

# ---------------------------------------------------------------- crossings
# Reads the synthesized netlist and the log of a routed run (make pnr or
# make seeds). A routed run that misses its clock targets still gives the
# crossing figures, so it is not rerun here.
crossings:
	@mkdir -p $(SIGNOFF_OUT)
	python3 $(SIGNOFF_ROOT)/flow/crossings.py --netlist $(SIGNOFF_NET) --log $(SIGNOFF_ROUTED)/nextpnr.log \
	  --spec $(SIGNOFF_ROOT)/doc/specification.rst --verbose > $(SIGNOFF_OUT)/crossings.txt; \
	status=$$?; grep -v '^    ' $(SIGNOFF_OUT)/crossings.txt | grep -v '^ERROR' | cut -c1-160; \
	grep '^ERROR' $(SIGNOFF_OUT)/crossings.txt; exit $$status

# ---------------------------------------------------------------- coverage
COVERAGE_DATA := $(SIGNOFF_ROOT)/build/tb/coverage

# Coverage is reported even when a run fails, and the target then fails.
coverage:
	@mkdir -p $(SIGNOFF_OUT)
	rm -rf $(COVERAGE_DATA)
	python3 $(SIGNOFF_ROOT)/tb/run.py --coverage --list full --jobs 2 > $(SIGNOFF_OUT)/coverage_runs.txt; \
	runs=$$?; grep -v '^PASS' $(SIGNOFF_OUT)/coverage_runs.txt; \
	python3 $(SIGNOFF_ROOT)/flow/coverage.py --root $(SIGNOFF_ROOT) --minimum 90 \
	  --info $(SIGNOFF_OUT)/coverage.info $(COVERAGE_DATA)/*.dat > $(SIGNOFF_OUT)/coverage.txt; \
	lines=$$?; cat $(SIGNOFF_OUT)/coverage.txt; [ $$runs -eq 0 ] && [ $$lines -eq 0 ]

# ---------------------------------------------------------------- gate-level smoke
# The netlist is the synthesis result of the FPGA flow written back as
# Verilog. Vendor cells and the tristate buffer come from the yosys share
# folder in place, the I/O, clock and multiplier primitives from sim/prim.
GATE_OUT   := $(SIGNOFF_OUT)/gate
GATE_CELLS := $(YOSYS_SHARE)/ecp5/cells_sim.v $(YOSYS_SHARE)/simcells.v

gate-smoke:
	@mkdir -p $(GATE_OUT)
	$(MAKE) --no-print-directory -f $(SIGNOFF_ROOT)/Makefile GRADE=$(GRADE) $(SIGNOFF_NET)
	ls $(GATE_CELLS) $(SIGNOFF_ROOT)/sim/prim/MULT18X18D.v > /dev/null
	yosys -q -p "read_json $(SIGNOFF_NET); write_verilog -noattr $(GATE_OUT)/csv_top_gate.v"
	python3 $(SIGNOFF_ROOT)/tb/run.py --netlist $(GATE_OUT)/csv_top_gate.v --cells $(GATE_CELLS) \
	  --only smoke_basic smoke_neg_mismatch --wall 7200 > $(GATE_OUT)/smoke.txt; \
	status=$$?; cat $(GATE_OUT)/smoke.txt; exit $$status

# ---------------------------------------------------------------- rate
RATE_MIB ?= 16

rate:
	@mkdir -p $(SIGNOFF_OUT)
	python3 $(SIGNOFF_ROOT)/tb/rate/run.py --out $(SIGNOFF_OUT)/rate --mib $(RATE_MIB) > $(SIGNOFF_OUT)/rate.txt; \
	status=$$?; cat $(SIGNOFF_OUT)/rate.txt; exit $$status
