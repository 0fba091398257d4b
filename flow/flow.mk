# ORFS RUNS
# flow-TARGET runs ORFS for DESIGN (dpa_tile or rufiji_dpa) up to TARGET, in build/flow/DESIGN.
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 8
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= dpa_tile
FLOW_WORK = $(PROJECT_DIR)/build/flow/$(DESIGN)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_SDC = $(PROJECT_DIR)/constraints/$(DESIGN).func.sdc
export FLOW_DIR PROJECT_DIR

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin, and the
# scan flops stay usable so that repair can size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(DESIGN)/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $($(DESIGN)_overrides)

# The tile's abstract draws its L on the OVERLAP layer, which the kit's technology LEF leaves
# commented out. The top reads a run-time copy with the layer, and the platform's TECH_LEF can
# only be replaced on make's command line.
KIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
OVERLAP_TECH_LEF = $(PROJECT_DIR)/build/flow/rufiji_dpa/asap7_tech_overlap.lef
# The top's routing tracks lie on the tiles' signal pins (top_tracks.tcl), and the platform's
# MAKE_TRACKS, like its TECH_LEF, can only be replaced on make's command line.
rufiji_dpa_overrides = TECH_LEF=$(OVERLAP_TECH_LEF) MAKE_TRACKS=$(FLOW_DIR)/top_tracks.tcl
# The tile's M4 and M5 tracks lie on its signal pins' centres (tile_tracks.tcl).
dpa_tile_overrides = MAKE_TRACKS=$(FLOW_DIR)/tile_tracks.tcl

$(OVERLAP_TECH_LEF): $(KIT_TECH_LEF)
	mkdir -p $(dir $@)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/; s/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/; s/^#END OVERLAP/END OVERLAP/' $< > $@
	grep -q "^LAYER OVERLAP" $@

# STAGE RESTARTS
# make and ORFS judge results by their inputs' dates, and the checkout is laid anew each session.
# flow/file_dates.sh, run whenever this file is read, gives each source file of the same content
# the date it had when that content was first seen (stamps in build/file_dates), so that only new
# content is newer than the results. ORFS does not track the hooks that a stage sources: each stage
# result keeps an MD5 stamp of its hooks, a hook whose content differs from the stamp removes that
# result, and make rebuilds from there. A result without a stamp is judged once by date. An SDC
# edit that keeps the clock period restarts at 1_synth rather than at synthesis, and one in its
# comments alone dates the results anew in their order.
FILE_DATES := $(shell $(FLOW_DIR)/file_dates.sh $(PROJECT_DIR) $(PROJECT_DIR)/build/file_dates >/dev/null || echo failed)
ifneq ($(FILE_DATES),)
$(error flow/file_dates.sh failed)
endif
common_hooks = 1_2_yosys.v:synth.tcl 1_synth.odb:scan_swap.tcl 2_1_floorplan.odb:outline.tcl \
  2_1_floorplan.odb:rc.tcl 2_1_floorplan.odb:asap7.mk 2_1_floorplan.odb:$(DESIGN)/config.mk \
  3_3_place_gp.odb:scan_stitch.tcl 3_4_place_resized.odb:place_repair.tcl 3_5_place_dp.odb:supply_connect.tcl \
  4_1_cts.odb:post_cts.tcl 4_1_cts.odb:../constraints/$(DESIGN).func.sdc
dpa_tile_hooks = 2_1_floorplan.odb:tile_outline.tcl 2_1_floorplan.odb:tile_notch.tcl 2_1_floorplan.odb:tile_tracks.tcl \
  4_1_cts.odb:tile_cts.tcl 4_1_cts.odb:dpa_tile/route.mk
rufiji_dpa_hooks = 2_1_floorplan.odb:top_outline.tcl 2_1_floorplan.odb:top_tracks.tcl 2_4_floorplan_pdn.odb:top_pdn.tcl \
  3_3_place_gp.odb:top_reserve.tcl \
  3_3_place_gp.odb:top_cover.tcl 3_3_place_gp.odb:top_notch_logic.tcl \
  3_4_place_resized.odb:top_scan_en.tcl 3_4_place_resized.odb:top_place_repair.tcl 3_5_place_dp.odb:top_block.tcl \
  4_1_cts.odb:rufiji_dpa/route.mk 4_1_cts.odb:top_clock.tcl 4_1_cts.odb:top_cts.tcl \
  5_1_grt.odb:top_check_placement.tcl 5_1_grt.odb:top_grt_repair.tcl 5_1_grt.odb:rufiji_dpa/route.mk 5_3_fillcell.odb:top_check_placement.tcl 6_1_fill.odb:final_rc.tcl
FLOW_PERIOD = $(shell sed -nE 's/.*-period\s+(\S+).*/\1/p' $(FLOW_SDC) | head -1)

.PHONY: flow-hooks
flow-hooks:
	@mkdir -p $(FLOW_RESULTS)
	@mkdir -p $(FLOW_RESULTS)/stamps
	@entries="$(common_hooks) $($(DESIGN)_hooks)"; \
	for stage in $$(for entry in $$entries; do echo $${entry%%:*}; done | sort -u); do \
	  result=$(FLOW_RESULTS)/$$stage; stamp=$(FLOW_RESULTS)/stamps/$$stage.md5; hooks=; \
	  for entry in $$entries; do \
	    [ "$${entry%%:*}" = $$stage ] && hooks="$$hooks $(FLOW_DIR)/$${entry#*:}"; done; \
	  sum=$$(cat $$hooks | md5sum | cut -d' ' -f1); \
	  if [ -f $$result ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" != "$$sum" ]; then \
	    echo "hooks of $$stage changed: rebuilding from $$stage"; rm -f $$result; \
	  elif [ -f $$result ] && [ ! -f $$stamp ]; then \
	    for hook in $$hooks; do if [ $$hook -nt $$result ]; then \
	      echo "$$hook newer than $$stage: rebuilding from $$stage"; rm -f $$result; break; fi; done; \
	  fi; \
	  echo $$sum > $$stamp; \
	done
	@period=$(FLOW_RESULTS)/clock_period.txt; results=$(FLOW_RESULTS); \
	if [ -f $$period ] && [ -f $$results/1_2_yosys.v ] && [ "$$(cat $$period)" = "$(FLOW_PERIOD)" ] \
	    && [ $(FLOW_SDC) -nt $$period ]; then \
	  if [ "$$(sed '/^ *#/d' $(FLOW_SDC) | md5sum)" != "$$(sed '/^ *#/d' $$results/1_2_yosys.sdc | md5sum)" ]; then \
	    echo "$(FLOW_SDC) changed with the same period: rebuilding from 1_synth"; \
	    touch -r $(FLOW_SDC) $$period; touch $$results/1_1_yosys_canonicalize.rtlil $$results/1_2_yosys.v; \
	    cp $(FLOW_SDC) $$results/1_2_yosys.sdc; \
	  else \
	    echo "$(FLOW_SDC) changed in its comments only: results kept"; \
	    for result in $$(ls -tr $$results | grep -v '^stamps$$'); do touch $$results/$$result; done; \
	  fi; fi

flow-%: flow-hooks $(if $(filter rufiji_dpa,$(DESIGN)),$(OVERLAP_TECH_LEF))
	$(ORFS) $*

# A script run in ORFS's environment of the design (FLOW_SCRIPT), and the figures of a stage
FLOW_STAGE ?= 3_place
.PHONY: flow-script flow-report
flow-script:
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(FLOW_SCRIPT)))

flow-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl REPORT_STAGE=$(FLOW_STAGE) \
	  RUN_LOG_NAME_STEM=report_$(FLOW_STAGE)

# The placed tile's abstract, so that the top can be placed before the tile is routed
ABSTRACT_STAGE ?= 3_place
.PHONY: flow-abstract
flow-abstract:
	mkdir -p $(VIEWS_DIR)
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tile_abstract.tcl ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=$$corner \
	    VIEWS_DIR=$(VIEWS_DIR) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; done

# A view is written to VIEWS_DIR/new and copied over only where its content differs, so that an
# unchanged view keeps its date: the top's ORFS stages depend on the tile's LEF and Liberty by date.
# $(1) the folder of new views, $(2) the views' folder
update_views = for view in $(1)/*; do cmp -s $$view $(2)/$$(basename $$view) || cp $$view $(2)/; done; rm -rf $(1)

# Hand-off views of the routed tile after its timing ECO, for the top and for integration: LEF,
# one Liberty view a corner, netlist, SPEF and the signed-off SDC of each mode in
# build/flow/dpa_tile/views. The flow's own 6_final.sdc is not handed off, since the post-CTS hook
# lifts the func mode's case analysis on scan_en for hold repair.
VIEWS_DIR = $(FLOW_WORK)/views
.PHONY: flow-views
flow-views:
	rm -rf $(VIEWS_DIR)/new
	mkdir -p $(VIEWS_DIR)/new
	for corner in slow typical fast; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/tile_abstract.tcl ABSTRACT_STAGE=6_final \
	    CORNERS=$$corner VIEWS_DIR=$(VIEWS_DIR)/new RUN_LOG_NAME_STEM=views_$$corner || exit 1; done
	cp $(ECO_RESULTS)/6_final.v $(VIEWS_DIR)/new/dpa_tile.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS_DIR)/new/dpa_tile.spef
	for mode in func shift; do cp $(PROJECT_DIR)/constraints/dpa_tile.$$mode.sdc $(VIEWS_DIR)/new/; done
	$(call update_views,$(VIEWS_DIR)/new,$(VIEWS_DIR))

# Hand-off views of the routed top after its ECO: LEF, one Liberty view a corner, netlist, SPEF and
# the signed-off SDC of each mode
TOP_VIEWS_DIR = $(FLOW_WORK)/views
.PHONY: flow-top-views
flow-top-views:
	rm -rf $(TOP_VIEWS_DIR)/new
	mkdir -p $(TOP_VIEWS_DIR)/new
	for corner in slow typical fast; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/top_views.tcl CORNERS=$$corner \
	    VIEWS_DIR=$(TOP_VIEWS_DIR)/new RUN_LOG_NAME_STEM=views_$$corner || exit 1; done
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS_DIR)/new/rufiji_dpa.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_VIEWS_DIR)/new/rufiji_dpa.spef
	for mode in func shift; do cp $(PROJECT_DIR)/constraints/rufiji_dpa.$$mode.sdc $(TOP_VIEWS_DIR)/new/; done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS_DIR)/new/rufiji_dpa.gds
	$(call update_views,$(TOP_VIEWS_DIR)/new,$(TOP_VIEWS_DIR))

# CI
# The tile through placement, held to its constraints and to its floorplan and scan targets.
# ci-place-bad and ci-floorplan-bad show both checks failing on known bad inputs.
.PHONY: ci-place ci-place-bad ci-floorplan-bad
ci-place: flow-hooks
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=report_3_place

ci-place-bad: flow-place
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=check_place_bad \
	    CHECK_SDC=$(PROJECT_DIR)/tests/cases/dpa_tile_bad.sdc; then \
	  echo "check_place passed bad constraints"; exit 1; fi
	@for item in sdc_matches constrained; do \
	  grep -q "^CHECK $$item *FAIL" $(FLOW_LOGS)/check_place_bad.log \
	    || { echo "check_place missed the fault in $$item"; exit 1; }; done
	@echo "check_place rejected tests/cases/dpa_tile_bad.sdc as it should"

ci-floorplan-bad: flow-place
	@if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    FLOORPLAN_CASE=$(PROJECT_DIR)/tests/cases/floorplan_bad.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for item in keepouts pin_sides routing_layers scan_flops scan_chains; do \
	  grep -q "^CHECK $$item *FAIL" $(FLOW_LOGS)/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the fault in $$item"; exit 1; }; done
	@echo "check_floorplan rejected tests/cases/floorplan_bad.tcl as it should"

# The placed top's tile and notch items on a known bad input (tests/cases/top_floorplan_bad.tcl),
# outside CI, which builds no top database. CHECK_STAGE names the database (3_place by default).
.PHONY: top-floorplan-bad
top-floorplan-bad:
	@if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    FLOORPLAN_CASE=$(PROJECT_DIR)/tests/cases/top_floorplan_bad.tcl; then \
	  echo "check_floorplan passed a bad top floorplan"; exit 1; fi
	@for item in tile_outlines notch_logic; do \
	  grep -q "^CHECK $$item *FAIL" $(FLOW_LOGS)/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the fault in $$item"; exit 1; }; done
	@echo "check_floorplan rejected tests/cases/top_floorplan_bad.tcl as it should"

# The tile's pins-on-tracks check (tile_pin_tracks.tcl) on the placed tile with its M5 tracks
# moved off the pins (tests/cases/pin_tracks_bad.tcl)
.PHONY: tile-pin-tracks-bad
tile-pin-tracks-bad:
	@if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/pin_tracks_bad.tcl RUN_LOG_NAME_STEM=pin_tracks_bad; then \
	  echo "the pin track check passed pins off their tracks"; exit 1; fi
	@grep -q "Tile pins off their layer's tracks: 55," $(FLOW_LOGS)/pin_tracks_bad.log \
	  || { echo "the pin track check missed the M5 pins off their tracks"; exit 1; }
	@echo "the pin track check rejected tests/cases/pin_tracks_bad.tcl as it should"

# routing_layers on a routed database (CHECK_STAGE, 6_final by default) with one net moved above
# the level's top routing layer (tests/cases/routed_layers_bad.tcl)
.PHONY: routed-layers-bad
routed-layers-bad:
	@if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layers_bad \
	    CHECK_STAGE=$(or $(CHECK_STAGE),6_final) FLOORPLAN_CASE=$(PROJECT_DIR)/tests/cases/routed_layers_bad.tcl; then \
	  echo "check_floorplan passed a net above the top routing layer"; exit 1; fi
	@grep -q "^CHECK routing_layers *FAIL.* on M[0-9]" $(FLOW_LOGS)/check_layers_bad.log \
	  || { echo "check_floorplan missed the net above the top routing layer"; exit 1; }
	@echo "check_floorplan rejected tests/cases/routed_layers_bad.tcl as it should"

# TILE TIMING ECO
# Setup repair on the routed tile (flow/tile_eco.tcl), kept as the variant eco beside base. It
# rebuilds whenever the routed base database changes, then finishes as the flow does: report,
# extraction, netlist and GDS.
ECO_THREADS ?= 4
# Clock gates whose gated branches, and buffers that, take their SL flavour (flow/tile_eco.tcl).
# Buffers are named from a clock report of the tile and belong to one tree, here
# tile-route-12's, whose register tree reaches the configuration register through a chain of the
# tree builder's delay buffers (delaybuf_42_clk to delaybuf_55_clk): its last four cells take SL
# as well.
TILE_ECO_FAST_GATES ?= u_replay_buffer/g_entry*.u_gate/u_icg u_gate_port/u_icg
TILE_ECO_FAST_LEAVES ?= clkbuf_1_0__f_clk_regs clkbuf_1_1__f_clk_regs delaybuf_54_clk delaybuf_55_clk \
  clkbuf_regs_0_clk clkbuf_0_clk_regs
ECO_BASE = $(FLOW_WORK)/results/asap7/dpa_tile/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dpa_tile/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) TILE_ECO_FAST_GATES="$(TILE_ECO_FAST_GATES)" \
  TILE_ECO_FAST_LEAVES="$(TILE_ECO_FAST_LEAVES)"
.PHONY: flow-eco
flow-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(FLOW_DIR)/tile_eco.tcl \
    $(FLOW_DIR)/tile_eco_apply.tcl $(FLOW_DIR)/eco_swaps.tcl $(PROJECT_DIR)/constraints/dpa_tile.func.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tile_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tile_eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl REPORT_STAGE=6_final \
	  RUN_LOG_NAME_STEM=report_6_final

# TOP ECO
# The routed top of the base variant, repaired on its database in two steps (flow/top_eco.tcl),
# each kept as a variant beside base and finished as the flow does.
# The variant hold (TOP_ECO_MODE=route): design rules, hold with the kit's hold buffers and the
# leaves of the late port registers; the changed nets are routed alone, with every other wire held
# as special wires (flow/top_eco_route.tcl), and their wires are copied into a fresh copy of the
# database (flow/top_eco_apply.tcl). Its setup swaps are timed on global-route parasitics.
# The variant eco (TOP_ECO_MODE=swaps) from hold: setup and slew repair by flavour swaps on
# hold's extracted parasitics, which keep footprint and pins and so every wire. Every variant
# gives the power grid's V6 arrays the deck's cut spacing (flow/top_pdn_vias.tcl) and M8 its
# pairs midway (flow/top_pdn_m8.tcl).
TOP_ECO_THREADS ?= 12
TOP_ECO_ROUTE_PASSES ?= 12
# How the ECO route holds the nets it does not route: plain or special (flow/top_eco_route.tcl)
TOP_ECO_ROUTE_HELD ?= special
TOP_ECO_PORT_HOLD_CELLS ?= 4
# Hold margin of the repair on global-route parasitics, in ps (flow/top_eco.tcl)
TOP_ECO_HOLD_MARGIN ?= 20
TOP_ECO_SCAN_HOLD_MARGIN ?= 12
# Register-tree leaves that take their SL flavour, named from a sign-off's port-skew report on the
# routed top. top-route-9's four (clkbuf_leaf_53, 62, 68 and 69, ahead of the quantizer's late
# port registers) do not carry over: on top-route-10's tree clkbuf_leaf_69_clk_regs clocks notch
# 1's registers. None is named until a sign-off of this tree names the late ones.
TOP_ECO_FAST_LEAVES ?=
TOP_ECO_BASE = $(PROJECT_DIR)/build/flow/rufiji_dpa/results/asap7/rufiji_dpa/base
TOP_HOLD_RESULTS = $(PROJECT_DIR)/build/flow/rufiji_dpa/results/asap7/rufiji_dpa/hold
TOP_ECO_RESULTS = $(PROJECT_DIR)/build/flow/rufiji_dpa/results/asap7/rufiji_dpa/eco
TOP_ECO_ORFS = $(ORFS) NUM_CORES=$(TOP_ECO_THREADS) TOP_ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES) \
  TOP_ECO_ROUTE_HELD=$(TOP_ECO_ROUTE_HELD) \
  TOP_ECO_PORT_HOLD_CELLS=$(TOP_ECO_PORT_HOLD_CELLS) TOP_ECO_FAST_LEAVES="$(TOP_ECO_FAST_LEAVES)" \
  TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_SCAN_HOLD_MARGIN=$(TOP_ECO_SCAN_HOLD_MARGIN)
TOP_HOLD_ORFS = $(TOP_ECO_ORFS) FLOW_VARIANT=hold TOP_ECO_MODE=route TOP_ECO_SOURCE=base
TOP_SWAPS_ORFS = $(TOP_ECO_ORFS) FLOW_VARIANT=eco TOP_ECO_MODE=swaps TOP_ECO_SOURCE=hold
TOP_ECO_SCRIPTS = $(FLOW_DIR)/top_eco.tcl $(FLOW_DIR)/eco_swaps.tcl $(FLOW_DIR)/top_pdn_vias.tcl \
  $(PROJECT_DIR)/constraints/rufiji_dpa.func.sdc
TOP_APPLY_SCRIPTS = $(FLOW_DIR)/top_eco_apply.tcl $(FLOW_DIR)/top_eco_wires.tcl $(FLOW_DIR)/eco_swaps.tcl \
  $(FLOW_DIR)/top_pdn_vias.tcl $(FLOW_DIR)/top_pdn_m8.tcl $(FLOW_DIR)/top_check_placement.tcl
.PHONY: flow-top-hold flow-top-eco
flow-top-hold: $(TOP_HOLD_RESULTS)/6_final.spef
flow-top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_HOLD_RESULTS)/5_1_grt.odb: $(TOP_ECO_BASE)/6_final.odb $(TOP_ECO_BASE)/6_final.spef $(TOP_ECO_SCRIPTS)
	$(TOP_HOLD_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# Routing of a variant's unwired nets and its finish: $(1) results, $(2) command, $(3) variant
define top_eco_route_rules
$(1)/5_2_route_scratch.odb: $(1)/5_1_grt.odb $(FLOW_DIR)/top_eco_route.tcl $(FLOW_DIR)/top_eco_wires.tcl
	$(2) run RUN_SCRIPT=$(FLOW_DIR)/top_eco_route.tcl TOP_ECO_ROUTE_STEP=def \
	  RUN_LOG_NAME_STEM=6_0_eco_route_def
	$(2) run RUN_SCRIPT=$(FLOW_DIR)/top_eco_route.tcl TOP_ECO_ROUTE_STEP=route \
	  RUN_LOG_NAME_STEM=6_0_eco_route

$(1)/6_final.spef: $(1)/5_2_route_scratch.odb $(TOP_APPLY_SCRIPTS)
	$(2) run RUN_SCRIPT=$(FLOW_DIR)/top_eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply
	$(ORFS) FLOW_VARIANT=$(3) do-6_report
	cp $(1)/6_1_fill.sdc $(1)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl REPORT_STAGE=6_final \
	  RUN_LOG_NAME_STEM=report_6_final
endef
$(eval $(call top_eco_route_rules,$(TOP_HOLD_RESULTS),$(TOP_HOLD_ORFS),hold))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_HOLD_RESULTS)/6_final.spef $(TOP_ECO_SCRIPTS) $(TOP_APPLY_SCRIPTS)
	$(TOP_SWAPS_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_SWAPS_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/top_eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-gds
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl REPORT_STAGE=6_final \
	  RUN_LOG_NAME_STEM=report_6_final
