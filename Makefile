# Rufiji-DPA build, simulation, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# Options for each signoff run of make signoff, such as -j 8 or --record
SIGNOFF_ARGS ?=

.PHONY: all test ci bench model vectors signoff signoff-tile signoff-top clean

all: bench

-include tb/bench.mk
-include model/model.mk
-include model/messages.mk
-include flow/flow.mk
-include scripts/own.mk
-include tb/scan.mk

# TESTS
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model: model-pipeline model-messages

test ci:
	bash .ci/run

# HAND-OFF VIEWS
# Both levels from the checkout to GDS, the tile first with its views, which the top reads. The
# hand-off folder build/views gets GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each
# mode (func and shift) of each.
TILE_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk DESIGN=dpa_tile
TOP_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk DESIGN=rufiji_dpa
VIEWS := build/views

.PHONY: tile-gds tile-views top-gds top-views views
tile-gds:
	$(TILE_FLOW) flow-finish
	$(TILE_FLOW) flow-eco

tile-views: tile-gds
	$(TILE_FLOW) flow-views

top-gds: tile-views
	$(TOP_FLOW) flow-finish
	$(TOP_FLOW) flow-top-eco

top-views: top-gds
	$(TOP_FLOW) flow-top-views

views: tile-views top-views
	mkdir -p $(VIEWS)
	cp build/flow/dpa_tile/views/dpa_tile.lef build/flow/dpa_tile/views/dpa_tile_*.lib $(VIEWS)/
	cp build/flow/dpa_tile/views/dpa_tile.v build/flow/dpa_tile/views/dpa_tile.spef $(VIEWS)/
	cp build/flow/dpa_tile/views/dpa_tile.func.sdc build/flow/dpa_tile/views/dpa_tile.shift.sdc $(VIEWS)/
	cp build/flow/dpa_tile/results/asap7/dpa_tile/eco/6_final.gds $(VIEWS)/
	mv $(VIEWS)/6_final.gds $(VIEWS)/dpa_tile.gds
	cp build/flow/rufiji_dpa/views/* $(VIEWS)/
	ls -l $(VIEWS)

# SIGN-OFF
# make signoff rebuilds every level to GDS, runs the signoff command on each, then the project's
# own checks (flat timing, summed drop, drop at the clock cells, SLVT share, the L's utilization,
# the scan shift and the four-state simulation). Every step runs even when an earlier one fails,
# and the target fails when any did.
signoff-tile: tile-views
	mkdir -p build/signoff
	$(SIGNOFF) run $(SIGNOFF_ARGS) signoff/dpa_tile.toml | tee build/signoff/dpa_tile.log
	tail -n 1 build/signoff/dpa_tile.log | grep -q "^SIGNOFF PASS"

signoff-top: top-views
	mkdir -p build/signoff
	$(SIGNOFF) run $(SIGNOFF_ARGS) signoff/rufiji_dpa.toml | tee build/signoff/rufiji_dpa.log
	tail -n 1 build/signoff/rufiji_dpa.log | grep -q "^SIGNOFF PASS"

signoff:
	@failed=; \
	for step in signoff-tile signoff-top own-checks scan-shift fourstate; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/*

# FOUR-STATE RESET CHECK
# Icarus runs the RTL in four states; every control output, and every register read, must be known
# after reset. fourstate-bad must fail twice: without a reset (tests/cases/fourstate_bad.args), and
# with INJECT written with unknown data (tests/cases/fourstate_unknown_inject.args), which only the
# register reads can see. FOURSTATE_RTL and FOURSTATE_DIR can be given on the command line to run a
# copy of the RTL in a folder of its own.
FOURSTATE_DIR := build/fourstate
FOURSTATE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(FOURSTATE_DIR)/fourstate.vvp: $(FOURSTATE_RTL) tb/fourstate_tb.sv tb/unit/ICGx2_ASAP7_75t_R.sv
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
	vvp -n $< $$(cat tests/cases/fourstate_unknown_inject.args) > $(FOURSTATE_DIR)/unknown_inject.log
	@if grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/unknown_inject.log; then echo "four-state check passed an unknown INJECT"; exit 1; fi
	@grep "^FOURSTATE FAIL register 0x06" $(FOURSTATE_DIR)/unknown_inject.log
	@echo "four-state check rejected an unknown register value, as it should"

# SEQUENCER AFTER FREEZE
# take_next was written without the drain test after freeze, and the drain test then took the hold
# mirror in place of rpl_any (review row I-5). Yosys proves the sequencer equal to the frozen one
# with that one term replaced, and the bad case, with the port error left out of take_next, must
# stay unproven. The replaced term changes nothing at the top's ports, because the tiles' relayed
# busy flags already cover the edge by which the mirror lags.
FREEZE_COMMIT = 3a61758
EQUIV_DIR := build/equiv
equiv_sequencer = yosys -p "read_slang $(1); rename dpa_sequencer gold; design -stash gold; \
  read_slang $(2); rename dpa_sequencer gate; design -stash gate; \
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; proc; opt_clean; \
  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert"

.PHONY: equiv-sequencer equiv-sequencer-bad
$(EQUIV_DIR)/frozen_sequencer.sv:
	mkdir -p $(EQUIV_DIR)
	git show $(FREEZE_COMMIT):rtl/dpa_sequencer.sv > $@

$(EQUIV_DIR)/reference_sequencer.sv: $(EQUIV_DIR)/frozen_sequencer.sv
	sed 's/~quantizer_busy & ~rpl_any;/~quantizer_busy \& ~hold;/' $< > $@
	if cmp -s $< $@; then rm -f $@; echo "no drain term replaced in the frozen sequencer"; exit 1; fi

equiv-sequencer: $(EQUIV_DIR)/reference_sequencer.sv
	$(call equiv_sequencer,$<,rtl/dpa_sequencer.sv) > $(EQUIV_DIR)/sequencer.log 2>&1 \
	  || { tail -n 5 $(EQUIV_DIR)/sequencer.log; exit 1; }
	grep "Equivalence successfully proven" $(EQUIV_DIR)/sequencer.log

equiv-sequencer-bad: $(EQUIV_DIR)/reference_sequencer.sv
	sed 's/issue_next & ~fatal & ~port_error;/issue_next \& ~fatal;/' rtl/dpa_sequencer.sv > $(EQUIV_DIR)/bad_sequencer.sv
	! cmp -s rtl/dpa_sequencer.sv $(EQUIV_DIR)/bad_sequencer.sv
	@if $(call equiv_sequencer,$<,$(EQUIV_DIR)/bad_sequencer.sv) > $(EQUIV_DIR)/sequencer_bad.log 2>&1; then \
	  echo "the bad sequencer was proven equal"; exit 1; fi
	grep "unproven \$$equiv cells" $(EQUIV_DIR)/sequencer_bad.log
