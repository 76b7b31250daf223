# ============================================================================
# signoff.mk : release checks run outside CI
# ============================================================================

SIGNOFF_ROOT   := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SIGNOFF_OUT    ?= $(SIGNOFF_ROOT)/build/signoff
GRADE          ?= 8
SEED           ?= 1
SIGNOFF_FPGA   := $(FPGA_BUILD)/$(GRADE)
SIGNOFF_NET    := $(SIGNOFF_FPGA)/csv_top.json
SIGNOFF_ROUTED := $(SIGNOFF_FPGA)/seed$(SEED)
YOSYS_SHARE    := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: signoff crossings coverage gate-smoke unit-table rate tools

signoff: crossings coverage gate-smoke unit-table rate

# ---------------------------------------------------------------- crossings
# Reads the synthesized netlist and the log of a routed run (make pnr or
# make seeds). A routed run that misses its clock targets still gives the
# crossing figures, so it is not rerun here.
crossings:
	@mkdir -p $(SIGNOFF_OUT)
	python3 $(SIGNOFF_ROOT)/flow/crossings.py --netlist $(SIGNOFF_NET) --log $(SIGNOFF_ROUTED)/nextpnr.log \
	  --report $(SIGNOFF_ROUTED)/report.json \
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
# Verilog. LUT, carry, flip-flop and LUT RAM models are read in place from
# the files of the yosys share folder that cells_sim.v includes, because
# cells_sim.v itself declares DP16KD as an empty blackbox. The block RAM,
# I/O, clock and multiplier models come from sim/prim. The block RAM model
# is first run under Icarus against yosys's own mapping of inferred
# memories (sim/gate/bram_cases.sv).
GATE_OUT   := $(SIGNOFF_OUT)/gate
GATE_SIM   := $(SIGNOFF_ROOT)/sim/gate
GATE_CELLS := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh \
              $(YOSYS_SHARE)/simcells.v $(SIGNOFF_ROOT)/sim/prim/DP16KD.v

gate-smoke:
	@mkdir -p $(GATE_OUT)
	$(MAKE) --no-print-directory -f $(SIGNOFF_ROOT)/Makefile GRADE=$(GRADE) $(SIGNOFF_NET)
	ls $(GATE_CELLS) $(SIGNOFF_ROOT)/sim/prim/MULT18X18D.v > /dev/null
	yosys -q -p "read_slang $(GATE_SIM)/bram_cases.sv --top bram_cases; synth_ecp5 -nowidelut -top bram_cases; \
	  rename bram_cases bram_gate; write_verilog -noattr $(GATE_OUT)/bram_gate.v"
	iverilog -g2012 -s tb_bram -I$(YOSYS_SHARE)/ecp5 -o $(GATE_OUT)/tb_bram.vvp \
	  $(GATE_SIM)/tb_bram.sv $(GATE_SIM)/bram_cases.sv $(GATE_OUT)/bram_gate.v $(GATE_CELLS)
	vvp -n $(GATE_OUT)/tb_bram.vvp > $(GATE_OUT)/bram.txt; cat $(GATE_OUT)/bram.txt; grep -q '^BRAM PASS' $(GATE_OUT)/bram.txt
	yosys -q -p "read_json $(SIGNOFF_NET); write_verilog -noattr $(GATE_OUT)/csv_top_gate.v"
	TB_BUILD=$(GATE_OUT)/tb python3 $(SIGNOFF_ROOT)/tb/run.py --netlist $(GATE_OUT)/csv_top_gate.v --cells $(GATE_CELLS) \
	  --only smoke_basic smoke_neg_mismatch --jobs 2 --wall 1800 > $(GATE_OUT)/smoke.txt; \
	status=$$?; cat $(GATE_OUT)/smoke.txt; exit $$status

# ---------------------------------------------------------------- unit table
# A second synthesis that keeps every instance as its own module. The grade
# 7 table is compared with the grade 8 baseline of the specification, and
# units added since the baseline with their budget on both grades.
UNIT_OUT      := $(SIGNOFF_OUT)/units/$(GRADE)
UNIT_BASELINE ?= $(if $(filter 7,$(GRADE)),$(SIGNOFF_ROOT)/flow/unit_baseline.tsv)

unit-table:
	@mkdir -p $(UNIT_OUT)
	FPGA_TOP=csv_top FPGA_JSON=$(UNIT_OUT)/csv_top.json FPGA_RTL="$(FPGA_RTL)" FPGA_PARAMS="-G CORE_75MHZ=$(FPGA_CORE_75)" \
	  yosys -q -l $(UNIT_OUT)/yosys.log -c $(SIGNOFF_ROOT)/flow/unit_table.tcl
	python3 $(SIGNOFF_ROOT)/flow/unit_table.py $(UNIT_OUT)/csv_top.json --stat $(UNIT_OUT)/csv_top.stat \
	  --tsv $(UNIT_OUT)/units.tsv --budget $(SIGNOFF_ROOT)/flow/unit_budget.tsv \
	  $(if $(UNIT_BASELINE),--compare $(UNIT_BASELINE))

# ---------------------------------------------------------------- rate
# Every run of tb/rate/run.py, six simulators at once. CLOCKS=75 or
# CLOCKS=90 keeps one core clock, and the bridge runs then take that clock.
CLOCKS    ?= 90 75
RATE_JOBS ?= 6

rate:
	@mkdir -p $(SIGNOFF_OUT)
	python3 $(SIGNOFF_ROOT)/tb/rate/run.py --out $(SIGNOFF_OUT)/rate --jobs $(RATE_JOBS) \
	  $(foreach clock,$(CLOCKS),--clock $(clock)) > $(SIGNOFF_OUT)/rate.txt; \
	status=$$?; cat $(SIGNOFF_OUT)/rate.txt; exit $$status

# ---------------------------------------------------------------- tools
# Every tool that a release run calls must be on the path and start. The
# distribution packages are z3 and rumur, the others are built from
# source.
RELEASE_TOOLS := yosys:-V nextpnr-ecp5:--version ecppack:--help verilator:--version \
                 iverilog:-V vvp:-V z3:-version rumur:--version

tools:
	@missing=""; \
	for entry in $(RELEASE_TOOLS); do \
	  tool=$${entry%%:*}; option=$${entry#*:}; \
	  if command -v $$tool > /dev/null && $$tool $$option > /dev/null 2>&1 < /dev/null; then \
	    echo "tool $$tool: $$(command -v $$tool)"; \
	  else \
	    echo "ERROR: tool $$tool missing or does not start"; missing="$$missing $$tool"; \
	  fi; \
	done; \
	yosys -q -p "help read_slang" > /dev/null 2>&1 || { echo "ERROR: yosys has no read_slang"; missing="$$missing read_slang"; }; \
	[ -z "$$missing" ] || { echo "tools: missing$$missing"; exit 1; }
