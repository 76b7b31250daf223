# ============================================================================
# fpga.mk : synthesis, place and route and bitstream of csv_top
# ============================================================================

FPGA_ROOT    := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FPGA_MAKE    := $(abspath $(firstword $(MAKEFILE_LIST)))

GRADE        ?= 8
SEED         ?= 1
SEED_LIST    ?= 1 2 3 4
SEED_JOBS    ?= 4

FPGA_BUILD   ?= $(FPGA_ROOT)/build/fpga
FPGA_OUT     := $(FPGA_BUILD)/$(GRADE)
FPGA_RUN     := $(FPGA_OUT)/seed$(SEED)

FPGA_PKG     := $(FPGA_ROOT)/rtl/pkg/csv_pkg.sv
FPGA_PKG     += $(filter-out $(FPGA_PKG),$(sort $(wildcard $(FPGA_ROOT)/rtl/*/*_pkg.sv)))
FPGA_RTL     := $(FPGA_PKG) $(filter-out $(FPGA_PKG),$(sort $(wildcard $(FPGA_ROOT)/rtl/*/*.sv)))
FPGA_LPF     := $(FPGA_ROOT)/constraints/csv_top.lpf
FPGA_IODB    ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

ifeq ($(GRADE),8)
  FPGA_CORE_75 := 0
  FPGA_CORE_MHZ := 90
else ifeq ($(GRADE),7)
  FPGA_CORE_75 := 1
  FPGA_CORE_MHZ := 75
else
  $(error GRADE must be 8 or 7, not '$(GRADE)')
endif

# Clocks checked by the timing report: fabric clocks must show timed paths,
# gearing clocks (edge clocks and the oscillator) only their constraint.
FPGA_CLOCKS  := tx_clk=125 rx_clk=125 core_clk=$(FPGA_CORE_MHZ) ctrl_clk=50
FPGA_GEARING := osc_25m=25 rx_clk_pad=250 tx_eclk=250 u_link_rx_phy.eclk=250

NEXTPNR_DEVICE := --85k --package CABGA554 --speed $(GRADE)

.DELETE_ON_ERROR:
.PRECIOUS: $(FPGA_OUT)/seed%/pnr.stamp
.PHONY: synth pack-check pnr seeds bit timing-report placement-png fpga-clean fpga-always

# ---------------------------------------------------------------- stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on changed content and never on a touched date alone.
#   $(1): input files   $(2): command whose output is hashed as well
define fpga_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

fpga-always:

# ---------------------------------------------------------------- synthesis
$(FPGA_OUT)/synth.stamp: fpga-always
	$(call fpga_stamp,$(FPGA_RTL) $(FPGA_ROOT)/flow/synth.tcl,yosys -V; echo CORE_75MHZ=$(FPGA_CORE_75))

$(FPGA_OUT)/csv_top.json: $(FPGA_OUT)/synth.stamp
	FPGA_TOP=csv_top FPGA_JSON=$@ FPGA_RTL="$(FPGA_RTL)" FPGA_PARAMS="-G CORE_75MHZ=$(FPGA_CORE_75)" \
	  yosys -q -l $(FPGA_OUT)/yosys.log -c $(FPGA_ROOT)/flow/synth.tcl

# The netlist passes to placement only when no register reaches logic in
# two lanes unless it is a listed broadcast.
FPGA_BROADCASTS := $(FPGA_ROOT)/flow/lane_broadcasts.tsv

$(FPGA_OUT)/lane_sharing.txt: $(FPGA_OUT)/csv_top.json $(FPGA_ROOT)/flow/lane_sharing.py $(FPGA_BROADCASTS)
	python3 $(FPGA_ROOT)/flow/lane_sharing.py $< --broadcasts $(FPGA_BROADCASTS) > $@.tmp; \
	status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv -f $@.tmp $@

# It passes also only when every domain reset leaves its synchronizer
# through kept branches of equal depth, each resetting at most 1,000 flops
# with no logic before their reset pins; the self-test plants a fault of each
# kind in copies of the netlist and requires each to be found.
$(FPGA_OUT)/reset_tree.txt: $(FPGA_OUT)/csv_top.json $(FPGA_ROOT)/flow/reset_tree.py
	python3 $(FPGA_ROOT)/flow/reset_tree.py $< --self-test > $@.tmp; \
	status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv -f $@.tmp $@

synth: $(FPGA_OUT)/csv_top.json $(FPGA_OUT)/lane_sharing.txt $(FPGA_OUT)/reset_tree.txt

# ---------------------------------------------------------------- constraints
# Grade 7 runs the core at 75 MHz. The later file overrides the core_clk
# target of the main constraint file.
$(FPGA_OUT)/grade.lpf: fpga-always
	@mkdir -p $(dir $@)
	@echo 'FREQUENCY NET "core_clk" $(FPGA_CORE_MHZ).000 MHz;' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ---------------------------------------------------------------- pack check
$(FPGA_OUT)/pack.stamp: fpga-always | $(FPGA_OUT)/csv_top.json $(FPGA_OUT)/grade.lpf $(FPGA_OUT)/lane_sharing.txt $(FPGA_OUT)/reset_tree.txt
	$(call fpga_stamp,$(FPGA_OUT)/csv_top.json $(FPGA_LPF) $(FPGA_OUT)/grade.lpf $(FPGA_ROOT)/flow/pinplan.py,nextpnr-ecp5 --version 2>&1)

$(FPGA_OUT)/pack.log: $(FPGA_OUT)/pack.stamp
	python3 $(FPGA_ROOT)/flow/pinplan.py $(FPGA_LPF) --iodb $(FPGA_IODB) --netlist $(FPGA_OUT)/csv_top.json \
	  > $(FPGA_OUT)/pinplan.txt || { cat $(FPGA_OUT)/pinplan.txt; exit 1; }
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FPGA_OUT)/csv_top.json \
	  --lpf $(FPGA_LPF) --lpf $(FPGA_OUT)/grade.lpf --pack-only -q -l $@.tmp
	mv -f $@.tmp $@

pack-check: $(FPGA_OUT)/pack.log
	@tail -n 1 $(FPGA_OUT)/pinplan.txt
	@echo "pack-check: grade $(GRADE) packed, log in $<"

# ---------------------------------------------------------------- place and route
$(FPGA_OUT)/seed%/pnr.stamp: fpga-always | $(FPGA_OUT)/pack.log
	$(call fpga_stamp,$(FPGA_OUT)/csv_top.json $(FPGA_LPF) $(FPGA_OUT)/grade.lpf $(FPGA_ROOT)/flow/timing_report.py,nextpnr-ecp5 --version 2>&1; echo seed=$*)

# The report runs after a failed nextpnr too, so that a missed clock is
# shown with its figures. timing.txt exists only for a run that closed.
FPGA_REPORT = python3 $(FPGA_ROOT)/flow/timing_report.py --netlist $(FPGA_OUT)/csv_top.json \
  $(addprefix --clock ,$(FPGA_CLOCKS)) $(addprefix --gearing ,$(FPGA_GEARING))

# Router1 can stall for hours on a congested placement. A run that has not
# finished after PNR_WALL seconds is stopped and counts as a seed that did
# not close.
PNR_WALL ?= 4500

$(FPGA_OUT)/seed%/timing.txt: $(FPGA_OUT)/seed%/pnr.stamp $(FPGA_OUT)/pack.log
	rm -f $@ $(dir $@)csv_top.config $(dir $@)report.json $(dir $@)placement.tsv
	PLACE_DUMP=$(dir $@)placement.tsv \
	timeout $(PNR_WALL) nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FPGA_OUT)/csv_top.json \
	  --lpf $(FPGA_LPF) --lpf $(FPGA_OUT)/grade.lpf \
	  --placer static --seed $* --pre-route $(FPGA_ROOT)/flow/place_dump.py \
	  --report $(dir $@)report.json --detailed-timing-report \
	  --textcfg $(dir $@)csv_top.config -q -l $(dir $@)nextpnr.log; \
	pnr_status=$$?; \
	$(FPGA_REPORT) --report $(dir $@)report.json --log $(dir $@)nextpnr.log > $@.tmp; \
	report_status=$$?; \
	cat $@.tmp; \
	if [ $$pnr_status -eq 124 ]; then echo "nextpnr-ecp5 stopped after $(PNR_WALL) s"; \
	elif [ $$pnr_status -ne 0 ]; then echo "nextpnr-ecp5 exited with $$pnr_status"; fi; \
	[ $$pnr_status -eq 0 ] && [ $$report_status -eq 0 ] && mv -f $@.tmp $@

pnr: $(FPGA_RUN)/timing.txt

timing-report:
	$(FPGA_REPORT) --report $(FPGA_RUN)/report.json --log $(FPGA_RUN)/nextpnr.log

# Seeds run side by side. A failing seed does not stop the others, and the
# summary fails unless the committed seed and one other seed close.
seeds: $(FPGA_OUT)/csv_top.json $(FPGA_OUT)/pack.log
	-@$(MAKE) --no-print-directory -f $(FPGA_MAKE) -k -j $(SEED_JOBS) GRADE=$(GRADE) \
	  $(foreach seed,$(SEED_LIST),$(FPGA_OUT)/seed$(seed)/timing.txt)
	@passed=0; committed=0; \
	for seed in $(SEED_LIST); do \
	  if [ -f $(FPGA_OUT)/seed$$seed/timing.txt ]; then \
	    echo "seed $$seed: closed"; passed=$$((passed + 1)); \
	    [ $$seed = $(SEED) ] && committed=1; \
	  else \
	    echo "seed $$seed: FAILED (see $(FPGA_OUT)/seed$$seed/nextpnr.log)"; \
	  fi; \
	done; \
	echo "seeds: $$passed of $(words $(SEED_LIST)) closed on grade $(GRADE)"; \
	[ $$committed = 1 ] && [ $$passed -ge 2 ]

# ---------------------------------------------------------------- bitstream
$(FPGA_RUN)/csv_top.bit: $(FPGA_RUN)/timing.txt
	ecppack --input $(FPGA_RUN)/csv_top.config --bit $@.tmp
	mv -f $@.tmp $@

bit: $(FPGA_RUN)/csv_top.bit

# ---------------------------------------------------------------- placement picture
# Each unit in its own colour, with the spread of every unit
placement-png:
	python3 $(FPGA_ROOT)/flow/placement_map.py $(FPGA_RUN)/placement.tsv --png $(FPGA_RUN)/placement.png

fpga-clean:
	rm -rf $(FPGA_BUILD)
