# ============================================================================
# Makefile : lint, tests, models and implementation runs
# ============================================================================

ROOT     := $(abspath .)
PYTHON   ?= python3
BUILD    := $(ROOT)/build
$(shell mkdir -p $(BUILD))

PKG_SV   := rtl/pkg/csv_pkg.sv $(filter-out rtl/pkg/csv_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_SV   := $(PKG_SV) $(filter-out $(PKG_SV),$(sort $(wildcard rtl/*/*.sv)))
PRIM_V   := $(sort $(wildcard sim/prim/*.v))

.PHONY: test docs flow-check lint model-tests unit tb-smoke four-state mutants model release rate coverage clean

# ---------------------------------------------------------------- CI
# The longest stages come first, so that under make -j 3 the four-state
# runs, synthesis and the planted faults start together and the shorter
# stages fill the slots that free up.
test: four-state synth mutants tb-smoke unit pack-check docs flow-check lint model-tests

docs:
	for f in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$f /dev/null || exit 1; done

flow-check:
	$(PYTHON) flow/check_flow.py
	$(PYTHON) flow/pinplan.py constraints/csv_top.lpf > $(BUILD)/pinplan.txt || { cat $(BUILD)/pinplan.txt; exit 1; }
	@tail -n 1 $(BUILD)/pinplan.txt
	$(PYTHON) flow/noreset.py
	$(PYTHON) flow/unit_table.py --self-test

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module csv_top flow/lint.vlt \
	  $(RTL_SV) $(PRIM_V) > $(BUILD)/lint.log 2>&1 || { cat $(BUILD)/lint.log; exit 1; }
	$(PYTHON) flow/lint_report.py $(BUILD)/lint.log

model-tests:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/model

unit:
	$(PYTHON) tests/unit/run.py

tb-smoke:
	$(PYTHON) tb/run.py --jobs 6

four-state:
	$(PYTHON) tb/run.py --icarus --jobs 3

# Eight cores let the four device testbench checks (the baseline and three
# planted faults, two cores each) run at once, so the one that runs to the
# scenario's time-out does not wait for a first round of the others.
mutants:
	$(PYTHON) tests/mutation/run.py --cores 8

# ---------------------------------------------------------------- outside CI
model:
	$(PYTHON) formal/murphi/run_models.py

# Run without -j, so that a missing tool ends the release before any run starts.
# The rate runs take the core clock of the grade, 90 MHz on grade 8 and
# 75 MHz on grade 7.
release: tools seeds
	$(MAKE) GRADE=$(GRADE) timing-report bit placement-png
	$(MAKE) model
	$(PYTHON) tb/run.py --list full --jobs 8
	$(PYTHON) tb/run.py --icarus --list full --jobs 6
	$(MAKE) GRADE=$(GRADE) CLOCKS=$(if $(filter 7,$(GRADE)),75,90) signoff

clean:
	rm -rf $(BUILD)/*

include flow/fpga.mk
include flow/signoff.mk
