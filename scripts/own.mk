# OWN SIGN-OFF CHECKS
# The targets that signoff does not measure. Each script prints "OWN key PASS|FAIL figure limit
# detail" for each figure and fails on a miss or an input that it can't read. A -bad target passes
# only when its script fails on its case in tests/cases for the reason the case was written for.
OWN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
OWN_DIR ?= build/own
OWN_TILE_RESULTS ?= build/flow/dpa_tile/results/asap7/dpa_tile/base
OWN_TILE_FINAL ?= build/flow/dpa_tile/results/asap7/dpa_tile/eco
OWN_TOP_RESULTS ?= build/flow/rufiji_dpa/results/asap7/rufiji_dpa/eco
OWN_TILE_VIEWS ?= build/flow/dpa_tile/views
OWN_TILE_SIGNOFF ?= build/signoff/dpa_tile
OWN_TOP_SIGNOFF ?= build/signoff/rufiji_dpa
OWN_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
FLAT_THREADS ?= 1
OWN_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

# The flow's Liberty lists for a corner (SLOW or FAST), from the platform and the project's Vt set
own_libs = $(shell printf 'include flow/asap7.mk\ninclude $$(PLATFORM_DIR)/config.mk\nlibs:\n\t@echo $$(%s_LIB_FILES)\n' $(1) \
  | MAKEFLAGS= make -s -f - libs PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)

# Runs a script, keeps its log in OWN_DIR and shows its OWN lines: $(1) log name, $(2) command
own_run = mkdir -p $(OWN_DIR); $(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; grep '^OWN ' $(OWN_DIR)/$(1).log; \
  [ $$status -eq 0 ] || { tail -n 5 $(OWN_DIR)/$(1).log | grep -v '^OWN '; exit 1; }

# Runs a script on a bad case: $(1) log name, $(2) command, $(3) line that it must print.
# Any line from an unread input, or a pass, fails the target.
own_bad = mkdir -p $(OWN_DIR); if $(2) > $(OWN_DIR)/$(1).log 2>&1; then cat $(OWN_DIR)/$(1).log; \
  echo "$(1): the script passed a bad case"; exit 1; fi; grep '^OWN ' $(OWN_DIR)/$(1).log; \
  grep -Eq '$(3)' $(OWN_DIR)/$(1).log || { echo "$(1): failed, but not with '$(3)'"; exit 1; }; \
  echo "$(1): failed as it should"

.PHONY: own-checks own-ir own-slvt own-utilization own-flat own-spacing own-bad \
  own-ir-bad own-slvt-bad own-utilization-bad own-flat-bad own-spacing-bad own-cases

own-checks:
	@status=0; for check in own-ir own-slvt own-utilization own-flat own-spacing; do \
	  $(MAKE) --no-print-directory -k -f $(OWN_MAKEFILE) $$check || status=1; done; exit $$status

own-bad: own-ir-bad own-slvt-bad own-utilization-bad own-flat-bad own-spacing-bad

# IR DROP OF BOTH LEVELS
own-ir:
	@$(call own_run,ir_levels,IR_TILE_DB=$(OWN_TILE_FINAL)/6_final.odb IR_TOP_DB=$(OWN_TOP_RESULTS)/6_final.odb \
	  IR_TILE_RUN=$(OWN_TILE_SIGNOFF) IR_TOP_RUN=$(OWN_TOP_SIGNOFF) $(OWN_OPENROAD) scripts/ir_levels.tcl)

# A clock buffer of the small tile over the limit in its mirrored place, then an unknown header
own-ir-bad: own-cases
	@$(call own_bad,ir_levels_bad,IR_TILE_DB=$(OWN_DIR)/cases/small_tile.odb IR_TOP_DB=$(OWN_DIR)/cases/small_top.odb \
	  IR_TILE_RUN=tests/cases/ir_drop_bad/dpa_tile IR_TOP_RUN=tests/cases/ir_drop_bad/rufiji_dpa \
	  $(OWN_OPENROAD) scripts/ir_levels.tcl,^OWN clock_cell_ir_VDD FAIL [0-9.]+ 2.0 .*u_tile_1/clkbuf_1_0_clk)
	@! grep -q '^OWN ir_levels_input' $(OWN_DIR)/ir_levels_bad.log
	@$(call own_bad,ir_levels_header_bad,IR_TILE_DB=$(OWN_DIR)/cases/small_tile.odb IR_TOP_DB=$(OWN_DIR)/cases/small_top.odb \
	  IR_TILE_RUN=tests/cases/ir_header_bad/dpa_tile IR_TOP_RUN=tests/cases/ir_drop_bad/rufiji_dpa \
	  $(OWN_OPENROAD) scripts/ir_levels.tcl,^OWN ir_levels_input FAIL .*unexpected header)

# SLVT SHARE
own-slvt:
	@status=0; \
	( $(call own_run,slvt_share_dpa_tile,SLVT_LEVEL=dpa_tile SLVT_DB=$(OWN_TILE_FINAL)/6_final.odb $(OWN_OPENROAD) scripts/slvt_share.tcl) ) || status=1; \
	( $(call own_run,slvt_share_rufiji_dpa,SLVT_LEVEL=rufiji_dpa SLVT_DB=$(OWN_TOP_RESULTS)/6_final.odb $(OWN_OPENROAD) scripts/slvt_share.tcl) ) || status=1; \
	exit $$status

own-slvt-bad: own-cases
	@$(call own_bad,slvt_share_bad,SLVT_LEVEL=dpa_tile SLVT_DB=$(OWN_DIR)/cases/small_tile.odb $(OWN_OPENROAD) scripts/slvt_share.tcl,^OWN slvt_share_dpa_tile FAIL [0-9.]+ 25.0 [0-9]+ of)

# TILE UTILIZATION
own-utilization:
	@$(call own_run,l_utilization,UTILIZATION_DB=$(OWN_TILE_RESULTS)/3_place.odb $(OWN_OPENROAD) scripts/l_utilization.tcl)

own-utilization-bad: own-cases
	@$(call own_bad,l_utilization_bad,UTILIZATION_DB=$(OWN_DIR)/cases/small_tile.odb $(OWN_OPENROAD) scripts/l_utilization.tcl,^OWN tile_l_utilization FAIL [0-9.]+ 55.0..61.0)

# FLAT TIMING
# One sta session for each mode and corner; make -j4 runs them side by side.
FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast
own-flat: $(addprefix own-flat-,$(FLAT_SESSIONS))

own-flat-%:
	@$(call own_run,flat_reference_$*,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_LIBS="$(call own_libs,$(if $(findstring slow,$*),SLOW,FAST))" \
	  FLAT_TILE_LIB=$(OWN_TILE_VIEWS)/dpa_tile_$(word 2,$(subst -, ,$*)).lib \
	  FLAT_TOP_V=$(OWN_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(OWN_TOP_RESULTS)/6_final.spef \
	  FLAT_SDC=constraints/rufiji_dpa.$(word 1,$(subst -, ,$*)).sdc FLAT_REFERENCE=$(OWN_DIR)/flat_reference_$*.txt \
	  $(OWN_STA) scripts/flat_reference.tcl)
	@$(call own_run,flat_$*,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_LIBS="$(call own_libs,$(if $(findstring slow,$*),SLOW,FAST))" \
	  FLAT_TOP_V=$(OWN_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(OWN_TOP_RESULTS)/6_final.spef \
	  FLAT_TILE_V=$(OWN_TILE_FINAL)/6_final.v FLAT_TILE_SPEF=$(OWN_TILE_FINAL)/6_final.spef \
	  FLAT_SDC=constraints/rufiji_dpa.$(word 1,$(subst -, ,$*)).sdc FLAT_REFERENCE=$(OWN_DIR)/flat_reference_$*.txt \
	  $(OWN_STA) scripts/flat_timing.tcl)

# Two copies of a small tile whose SPEF leaves one net out, which timing alone would pass
own-flat-bad:
	@$(call own_bad,flat_bad,FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(call own_libs,SLOW)" \
	  FLAT_TOP_V=tests/cases/flat_bad/rufiji_dpa.v FLAT_TOP_SPEF=tests/cases/flat_bad/rufiji_dpa.spef \
	  FLAT_TILE_V=tests/cases/flat_bad/dpa_tile.v FLAT_TILE_SPEF=tests/cases/flat_bad/dpa_tile.spef \
	  FLAT_SDC=tests/cases/flat_bad/rufiji_dpa.sdc $(OWN_STA) scripts/flat_timing.tcl,^OWN flat_parasitics_func_slow FAIL [1-9])
	@grep -q '^OWN flat_setup_func_slow PASS' $(OWN_DIR)/flat_bad.log

# METAL SPACING
# Every gap on M1 to M3 of the final GDS, through the whole hierarchy. The markers are kept in a
# .lyrdb beside the log for viewing.
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_SPACING = $(OWN_PYTHON) scripts/metal_spacing.py --threads 4

own-spacing:
	@status=0; \
	( $(call own_run,metal_spacing_dpa_tile,$(OWN_SPACING) $(OWN_TILE_FINAL)/6_final.gds --top dpa_tile \
	  --report $(OWN_DIR)/metal_spacing_dpa_tile.lyrdb) ) || status=1; \
	( $(call own_run,metal_spacing_rufiji_dpa,$(OWN_SPACING) $(OWN_TOP_RESULTS)/6_final.gds --top rufiji_dpa \
	  --report $(OWN_DIR)/metal_spacing_rufiji_dpa.lyrdb) ) || status=1; \
	exit $$status

# An M1 line end (a pin in a child cell) 15 nm from a wire and a 16 nm notch, M3 line ends whose
# corners are 12 nm and 17.96 nm apart, and M2 gaps of exactly 18 nm that must pass
own-spacing-bad: $(OWN_DIR)/cases/metal_spacing_bad.gds
	@$(call own_bad,metal_spacing_bad,$(OWN_SPACING) $< --top spacing_bad --report $(OWN_DIR)/metal_spacing_bad.lyrdb,^OWN metal_spacing_M1_spacing_bad FAIL 2 0 smallest gap 15.0 nm)
	@grep -q '^OWN metal_spacing_M3_spacing_bad FAIL 2 0 smallest gap 12.0 nm, below 18 nm at (0.201, 1.127) (0.206, 1.018) um$$' \
	  $(OWN_DIR)/metal_spacing_bad.log || { echo "metal_spacing_bad: the M3 corners were not found"; exit 1; }
	@grep -q "text: 'gap 17.96 nm'" $(OWN_DIR)/metal_spacing_bad.lyrdb || { echo "metal_spacing_bad: no marker of 17.96 nm"; exit 1; }
	@grep -q '^OWN metal_spacing_M2_spacing_bad PASS 0 0 ' $(OWN_DIR)/metal_spacing_bad.log \
	  || { echo "metal_spacing_bad: a gap of exactly 18 nm was flagged"; exit 1; }

$(OWN_DIR)/cases/metal_spacing_bad.gds: tests/cases/metal_spacing_bad.py
	$(OWN_PYTHON) $< $@

# Small tile and top databases for the bad cases, from their DEF and the kit's LEFs
own-cases: $(OWN_DIR)/cases/small_tile.odb $(OWN_DIR)/cases/small_top.odb

$(OWN_DIR)/cases/small_%.odb: tests/cases/small_%.def tests/cases/small_tile.lef
	mkdir -p $(dir $@)
	printf 'read_lef %s\nforeach vt {R L SL} { read_lef %s/asap7sc7p5t_28_$${vt}_1x_220121a.lef }\n%s\nread_def %s\nwrite_db %s\n' \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef \
	  "$(if $(filter top,$*),read_lef tests/cases/small_tile.lef)" $< $@ \
	  | openroad -no_init -no_splash -threads 1 -exit > $@.log 2>&1 || { cat $@.log; exit 1; }
