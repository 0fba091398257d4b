# Rufiji-DPA build, simulation, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test ci bench model vectors signoff signoff-tile signoff-top clean

all: bench

-include tb/bench.mk
-include model/model.mk
-include model/messages.mk
-include flow/flow.mk

# TESTS
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model: model-pipeline model-messages

test ci:
	bash .ci/run

# SIGN-OFF
signoff-tile:
	$(SIGNOFF) run signoff/dpa_tile.toml

signoff-top:
	$(SIGNOFF) run signoff/rufiji_dpa.toml

signoff: signoff-tile signoff-top

clean:
	rm -rf build/*

# FOUR-STATE RESET CHECK
# Icarus runs the RTL in four states; every control output must be known after reset.
# fourstate-bad runs it without a reset (tests/cases/fourstate_bad.args) and must fail.
FOURSTATE_DIR := build/fourstate
FOURSTATE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(FOURSTATE_DIR)/fourstate.vvp: $(wildcard rtl/*.sv) tb/fourstate_tb.sv tb/unit/ICGx2_ASAP7_75t_R.sv
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -gno-assertions -o $@ -s fourstate_tb $(FOURSTATE_RTL) tb/unit/ICGx2_ASAP7_75t_R.sv \
	  tb/fourstate_tb.sv > $(FOURSTATE_DIR)/build.log 2>&1 || { cat $(FOURSTATE_DIR)/build.log; exit 1; }

.PHONY: fourstate fourstate-bad
fourstate: $(FOURSTATE_DIR)/fourstate.vvp
	vvp -n $< > $(FOURSTATE_DIR)/run.log
	tail -n 3 $(FOURSTATE_DIR)/run.log
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

fourstate-bad: $(FOURSTATE_DIR)/fourstate.vvp
	vvp -n $< $$(cat tests/cases/fourstate_bad.args) > $(FOURSTATE_DIR)/bad.log
	@if grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/bad.log; then echo "four-state check passed without a reset"; exit 1; fi
	@grep -q "^FOURSTATE FAIL" $(FOURSTATE_DIR)/bad.log
	@echo "four-state check rejected a run without reset, as it should"
