# SCAN SHIFT
# The netlists of a level shift a stream through every chain that scan_chains.txt lists, with
# scan_en high and both clocks running. scan-shift-bad cuts one chain and misstates the length of
# another (tests/cases/scan_shift_bad.args), and must see both fail.
PYTHON       ?= python3
SCAN_DIR     := build/scan
SCAN_THREADS := 4
SCAN_TOP     ?= rufiji_dpa
SCAN_TILE_RESULTS := build/flow/dpa_tile/results/asap7/dpa_tile/base
SCAN_TILE_FINAL := build/flow/dpa_tile/results/asap7/dpa_tile/eco
SCAN_TOP_RESULTS  := build/flow/rufiji_dpa/results/asap7/rufiji_dpa/base
SCAN_TOP_FINAL    := build/flow/rufiji_dpa/results/asap7/rufiji_dpa/eco

ifeq ($(SCAN_TOP),dpa_tile)
SCAN_NETLISTS ?= $(SCAN_TILE_FINAL)/6_final.v
SCAN_CHAINS   ?= $(SCAN_TILE_RESULTS)/scan_chains.txt
else
SCAN_NETLISTS ?= $(SCAN_TOP_FINAL)/6_final.v $(SCAN_TILE_FINAL)/6_final.v
SCAN_CHAINS   ?= $(SCAN_TOP_RESULTS)/scan_chains.txt
endif

SCAN_SHIFT = $(PYTHON) tb/scan/scan_shift.py --top $(SCAN_TOP) $(addprefix --netlist ,$(SCAN_NETLISTS)) \
  --chains $(SCAN_CHAINS) --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-bad
scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_DIR)/$(SCAN_TOP)

scan-shift-bad:
	mkdir -p $(SCAN_DIR)
	@if $(SCAN_SHIFT) --out $(SCAN_DIR)/$(SCAN_TOP)_bad --case tests/cases/scan_shift_bad.args \
	    > $(SCAN_DIR)/$(SCAN_TOP)_bad.log 2>&1; then \
	  cat $(SCAN_DIR)/$(SCAN_TOP)_bad.log; echo "scan shift passed a cut chain"; exit 1; fi
	@cat $(SCAN_DIR)/$(SCAN_TOP)_bad.log
	@for line in "^FAIL chain 0:" "^FAIL chain 1:" "^SCAN FAIL"; do \
	  grep -q "$$line" $(SCAN_DIR)/$(SCAN_TOP)_bad.log || { echo "scan shift missed '$$line'"; exit 1; }; done
	@echo "scan shift rejected tests/cases/scan_shift_bad.args as it should"
