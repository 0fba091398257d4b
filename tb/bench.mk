# TESTBENCH
BENCH_DIR     := build/bench
BENCH_THREADS := 4
BENCH_PERIOD  := 0.889
BENCH_RTL     := rtl/dpa_pkg.sv $(filter-out rtl/dpa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES   := tb/dpa_reference_pkg.sv tb/rufiji_dpa_tb.sv
BENCH_RUNS    := test=arith test=random+seed=1 test=random+seed=2 test=workload test=replay \
                 test=fatal test=rearm test=fatal_reset test=jobs test=saturate test=reset

# The clock gate wrapper instantiates a library cell, so the bench builds with a behavioural model of it.
define BENCH_CELLS
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
endef
export BENCH_CELLS

$(BENCH_DIR)/cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' "$$BENCH_CELLS" > $@

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_DIR)/cells.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module rufiji_dpa_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_RTL) $(BENCH_DIR)/cells.sv $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Each run passes only when its last line before the simulator's report is BENCH PASS.
.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '+' ','); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$(echo +$$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  seconds=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name ($${seconds:-?} s)"; \
	  else \
	    echo "FAIL $$name ($${seconds:-?} s): $$(grep -m 1 'BENCH FAIL' $$log || echo "$$verdict")"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	exit $$failed

# TILE CHECKS
# The tile's unit bench on its own RTL. tile-checks runs its job test and must pass with the tile's
# assertions silent; tile-checks-bad forces the lanes' done flags out of step for one cycle after
# reset (+skew_lane_cycle), and the lanes-in-step assertion must stop the run.
TILE_BENCH_DIR := build/tile_bench
TILE_BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/dpa_tile.json'))['files']))")

$(TILE_BENCH_DIR)/obj/bench: $(wildcard rtl/*.sv) designs/dpa_tile.json tb/dpa_reference_pkg.sv tb/unit/dpa_tile_tb.sv tb/unit/ICGx2_ASAP7_75t_R.sv
	mkdir -p $(TILE_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module dpa_tile_tb --Mdir $(TILE_BENCH_DIR)/obj -o bench \
	  $(TILE_BENCH_RTL) tb/dpa_reference_pkg.sv tb/unit/ICGx2_ASAP7_75t_R.sv tb/unit/dpa_tile_tb.sv > $(TILE_BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(TILE_BENCH_DIR)/build.log; exit 1; }

.PHONY: tile-checks tile-checks-bad
tile-checks: $(TILE_BENCH_DIR)/obj/bench
	$(TILE_BENCH_DIR)/obj/bench +verilator+seed+1 +test=run > $(TILE_BENCH_DIR)/run.log 2>&1 || true
	@if grep -q '%Error' $(TILE_BENCH_DIR)/run.log; then grep -m 3 '%Error' $(TILE_BENCH_DIR)/run.log; exit 1; fi
	@verdict=$$(grep -v -e '^- ' -e '^ *$$' $(TILE_BENCH_DIR)/run.log | tail -n 1); \
	if [ "$$verdict" != "BENCH PASS" ]; then echo "tile unit bench: $$verdict"; exit 1; fi
	@grep 'results checked' $(TILE_BENCH_DIR)/run.log; echo "tile unit bench passed with its assertions silent"

tile-checks-bad: $(TILE_BENCH_DIR)/obj/bench
	$(TILE_BENCH_DIR)/obj/bench +verilator+seed+1 +test=run +skew_lane_cycle=40 > $(TILE_BENCH_DIR)/bad.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(TILE_BENCH_DIR)/bad.log; then echo "lanes forced out of step passed"; exit 1; fi
	@grep -m 1 'lanes out of step' $(TILE_BENCH_DIR)/bad.log
	@echo "the lanes-in-step assertion stopped the forced skew, as it should"
