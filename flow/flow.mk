# Layout flow of the partition and the top, included by the top Makefile
#
# A stage reruns when the content of one of its inputs changes: each stage has an
# .inputs file of sha256 sums that is rewritten only when a sum changes.

include tools/tools.mk

FLOW_BUILD     ?= build
FLOW_RUNS      ?= runs
PYTHON_EXE     ?= python3
FLOW_PICTURE   ?= $(PYTHON_EXE) flow/stages/picture.py
FLOW_LEVELS    := tpg_link tpg
FLOW_SRAMS     := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources and constraints of each level
flow_json = $(shell python3 -c 'import json, sys;   value = json.load(open(sys.argv[1]));   [value := value[key] for key in sys.argv[2:]];   print(" ".join(value))' designs/$(1).json $(2))
FLOW_FILES_tpg_link ?= $(call flow_json,tpg_link,files)
FLOW_FILES_tpg      ?= $(call flow_json,tpg,files)
FLOW_SDC_tpg_link   ?= $(call flow_json,tpg_link,flow sdc)
FLOW_SDC_tpg        ?= $(call flow_json,tpg,flow sdc)

# Every constraint file that a level's SDC may source
flow_constraints = $(sort $(FLOW_SDC_$(1)) $(wildcard constraints/*.sdc constraints/$(1)/*.sdc))

# Modes of sign-off, each with its SDC, which the stages from the clock tree on time together
FLOW_MODES := func shift
flow_mode_sdc = $(foreach mode,$(FLOW_MODES),$(mode)=constraints/$(1)/$(mode).sdc)

FLOW_MACROS_tpg_link := $(FLOW_SRAMS)
FLOW_MACROS_tpg      :=
FLOW_BLOCKS_tpg_link :=
FLOW_BLOCKS_tpg      := tpg_link
FLOW_KEEP_tpg_link   := link_rx_decode link_rx_crc link_credit link_beat_credit link_desc link_rx_write link_rx_read link_tx_write link_tx_frame
FLOW_KEEP_tpg        := tpg_dist tpg_merge tpg_apb tpg_regs
FLOW_CLOCKS_tpg_link := core_clk
FLOW_CLOCKS_tpg      := core_clk apb_clk
FLOW_RESETS_tpg_link := core_rst_n=0
FLOW_RESETS_tpg      := core_rst_n=0 apb_rst_n=0

FLOW_LIB_SCRIPTS := flow/lib/flow.tcl
FLOW_SCAN_SCRIPTS := flow/lib/flow.tcl flow/lib/scan.tcl
FLOW_ABSTRACT_DIR := $(FLOW_BUILD)/tpg_link/abstract

.PHONY: flow-help FORCE
FORCE:

flow-help:
	@echo "flow-synth-LEVEL    synthesis of tpg_link or tpg"
	@echo "flow-global-LEVEL   through global placement and scan stitching"
	@echo "flow-place-LEVEL    through detailed placement, timing report and picture"
	@echo "flow-check-LEVEL    floorplan and scan targets on the placed level"
	@echo "flow-clock-tpg_link clock tree and timing repair on propagated clocks"
	@echo "flow-groute-tpg_link global route, repair on its wires and antenna diodes"
	@echo "flow-route-tpg_link detailed route and fill cells"
	@echo "flow-final-tpg_link routed database, DEF, netlist, SPEF, reports and GDS"
	@echo "flow-views-tpg_link the routed partition and its LEF and timing views"
	@echo "flow-abstract       the partition's LEF and timing views, from the routed partition"
	@echo "                    where it has been routed, else estimates from the placed one"
	@echo "flow-ci             partition through global placement, checks and equivalence"
	@echo "flow-clean-LEVEL    remove one level's build"

# Stamp of a stage's inputs: $(1) stamp file, $(2) input files, $(3) settings
define flow_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@
endef

# One layout script in the layout tool: $(1) level, $(2) script, $(3) log, $(4) corner (default slow)
define flow_layout
	@echo "layout: $(1) $(notdir $(2)) $(4)"
	@FLOW_LEVEL=$(1) FLOW_CORNER=$(4) FLOW_DIR=$(FLOW_BUILD)/$(1) FLOW_SDC="$(FLOW_SDC_$(1))" FLOW_MODE_SDC="$(call flow_mode_sdc,$(1))" \
	FLOW_MACROS="$(FLOW_MACROS_$(1))" FLOW_BLOCKS="$(FLOW_BLOCKS_$(1))" FLOW_BLOCK_DIR=$(FLOW_ABSTRACT_DIR) \
	FLOW_BLOCK_SUMMARY=$(FLOW_BUILD)/tpg_link/reports/8_summary.rpt FLOW_BLOCK_CLOCK=$(FLOW_BUILD)/tpg_link/reports/13_clock.rpt FLOW_NETLIST=$(FLOW_BUILD)/$(1)/1_synth.v \
	FLOW_ABSTRACT_FROM=$(FLOW_ABSTRACT_FROM) FLOW_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" \
	$(LAYOUT) -log $(FLOW_BUILD)/$(1)/logs/$(3).log $(2) > /dev/null || (grep -E "ERROR|Error" $(FLOW_BUILD)/$(1)/logs/$(3).log | tail -5; exit 1)
endef

# A layout script that opens another stage's database: $(4) is that stage
define flow_layout_from
	@echo "layout: $(1) $(notdir $(2)) from $(4)"
	@FLOW_FINAL_FROM=$(4) FLOW_SIGNOFF_PARASITICS=$(FLOW_BUILD)/signoff/$(1)/parasitics FLOW_LEVEL=$(1) FLOW_CORNER= FLOW_DIR=$(FLOW_BUILD)/$(1) \
	FLOW_SDC="$(FLOW_SDC_$(1))" FLOW_MODE_SDC="$(call flow_mode_sdc,$(1))" \
	FLOW_MACROS="$(FLOW_MACROS_$(1))" FLOW_BLOCKS="$(FLOW_BLOCKS_$(1))" FLOW_BLOCK_DIR=$(FLOW_ABSTRACT_DIR) \
	FLOW_BLOCK_SUMMARY=$(FLOW_BUILD)/tpg_link/reports/8_summary.rpt FLOW_BLOCK_CLOCK=$(FLOW_BUILD)/tpg_link/reports/13_clock.rpt \
	FLOW_NETLIST=$(FLOW_BUILD)/$(1)/1_synth.v FLOW_ABSTRACT_FROM=$(FLOW_ABSTRACT_FROM) FLOW_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" \
	$(LAYOUT) -log $(FLOW_BUILD)/$(1)/logs/$(3).log $(2) > /dev/null || (grep -E "ERROR|Error" $(FLOW_BUILD)/$(1)/logs/$(3).log | tail -5; exit 1)
endef

define flow_level

# Synthesis
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/1_synth.inputs,$(FLOW_FILES_$(1)) $(call flow_constraints,$(1)) tools/synth.tcl,$(1) $(FLOW_BLOCKS_$(1)) $(FLOW_KEEP_$(1))))
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.inputs
	@echo "synthesis: $(1)"
	@mkdir -p $(FLOW_BUILD)/$(1)/1_synth $(FLOW_BUILD)/$(1)/logs
	@rm -rf $(FLOW_BUILD)/$(1)/1_synth/stages $(FLOW_BUILD)/$(1)/1_synth/run.json
	@SYNTH_TOP=$(1) SYNTH_FILES="$(FLOW_FILES_$(1))" SYNTH_BLACKBOXES="$(FLOW_BLOCKS_$(1))" \
	SYNTH_MACROS="$(FLOW_MACROS_$(1))" SYNTH_KEEP="$(FLOW_KEEP_$(1))" SYNTH_SDC="$(FLOW_SDC_$(1))" \
	SYNTH_OUT_DIR=$(FLOW_BUILD)/$(1)/1_synth SYNTH_NETLIST=$$@ FLOW_THREADS=$(FLOW_THREADS) \
	$$(call synthesize,$(FLOW_BUILD)/$(1)/1_synth) > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/$(1)/logs/1_synth.log; exit 1)
	@grep -E '^(cells|registers|area) ' $(FLOW_BUILD)/$(1)/1_synth/results.rpt

# Floorplan, scan replacement, grid, global placement, stitching, detailed placement
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/2_floorplan.inputs,$(FLOW_BUILD)/$(1)/1_synth.v $(call flow_constraints,$(1)) $(FLOW_LIB_SCRIPTS) flow/stages/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(if $(FLOW_BLOCKS_$(1)),$(FLOW_ABSTRACT_DIR)/tpg_link.lef $(FLOW_ABSTRACT_DIR)/tpg_link_slow.lib)))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/3_scan.inputs,$(FLOW_BUILD)/$(1)/2_floorplan.def $(FLOW_SCAN_SCRIPTS) flow/stages/scan.tcl flow/$(1)/setup.tcl))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/4_grid.inputs,$(FLOW_BUILD)/$(1)/3_scan.def $(FLOW_LIB_SCRIPTS) flow/stages/grid.tcl flow/$(1)/setup.tcl flow/$(1)/grid.tcl))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/5_global.inputs,$(FLOW_BUILD)/$(1)/4_grid.def $(FLOW_LIB_SCRIPTS) flow/stages/global.tcl flow/$(1)/setup.tcl))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/6_stitch.inputs,$(FLOW_BUILD)/$(1)/5_global.def $(FLOW_SCAN_SCRIPTS) flow/stages/stitch.tcl flow/$(1)/setup.tcl))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/7_place.inputs,$(FLOW_BUILD)/$(1)/6_stitch.def $(FLOW_LIB_SCRIPTS) flow/stages/detail.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl))

$(FLOW_BUILD)/$(1)/2_floorplan.def: $(FLOW_BUILD)/$(1)/2_floorplan.inputs
	$(call flow_layout,$(1),flow/stages/floorplan.tcl,2_floorplan)
$(FLOW_BUILD)/$(1)/3_scan.def: $(FLOW_BUILD)/$(1)/3_scan.inputs
	$(call flow_layout,$(1),flow/stages/scan.tcl,3_scan)
$(FLOW_BUILD)/$(1)/4_grid.def: $(FLOW_BUILD)/$(1)/4_grid.inputs
	$(call flow_layout,$(1),flow/stages/grid.tcl,4_grid)
$(FLOW_BUILD)/$(1)/5_global.def: $(FLOW_BUILD)/$(1)/5_global.inputs
	$(call flow_layout,$(1),flow/stages/global.tcl,5_global)
$(FLOW_BUILD)/$(1)/6_stitch.def: $(FLOW_BUILD)/$(1)/6_stitch.inputs
	$(call flow_layout,$(1),flow/stages/stitch.tcl,6_stitch)
$(FLOW_BUILD)/$(1)/7_place.def: $(FLOW_BUILD)/$(1)/7_place.inputs
	$(call flow_layout,$(1),flow/stages/detail.tcl,7_place)

# Placed timing at the slow corner, and a picture
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/8_report.inputs,$(FLOW_BUILD)/$(1)/7_place.def $(FLOW_LIB_SCRIPTS) flow/stages/report.tcl flow/$(1)/setup.tcl))
$(FLOW_BUILD)/$(1)/reports/8_timing.rpt: $(FLOW_BUILD)/$(1)/8_report.inputs
	$(call flow_layout,$(1),flow/stages/report.tcl,8_report)
	@cat $(FLOW_BUILD)/$(1)/reports/8_summary.rpt

# A level with partitions shows their placed contents inside them
$(FLOW_RUNS)/$(1)_placed.png: $(FLOW_BUILD)/$(1)/7_place.def flow/stages/picture.py $(if $(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/tpg_link/7_place.def)
	@echo "picture: $(1)"
	@FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) FLOW_MACROS="$(FLOW_MACROS_$(1))" FLOW_BLOCKS="$(FLOW_BLOCKS_$(1))" \
	FLOW_SRAMS="$(FLOW_SRAMS)" FLOW_BLOCK_DIR=$(FLOW_ABSTRACT_DIR) FLOW_BLOCK_LAYOUT=$(if $(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/tpg_link/7_place.def) \
	FLOW_PICTURE_OUT=$$@ $(FLOW_PICTURE) > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1 || (tail -5 $(FLOW_BUILD)/$(1)/logs/picture.log; exit 1)

# Floorplan and scan targets
flow-check-$(1): $(FLOW_BUILD)/$(1)/7_place.def $(if $(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/tpg_link/reports/8_timing.rpt)
	@rm -f $(FLOW_BUILD)/$(1)/reports/9_check.rpt
	$(call flow_layout,$(1),scripts/check_floorplan.tcl,9_check); status=$$$$?; cat $(FLOW_BUILD)/$(1)/reports/9_check.rpt 2>/dev/null; exit $$$$status

.PHONY: flow-synth-$(1) flow-global-$(1) flow-place-$(1) flow-check-$(1) flow-clean-$(1)
flow-synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
flow-global-$(1): $(FLOW_BUILD)/$(1)/6_stitch.def
flow-place-$(1): $(FLOW_BUILD)/$(1)/reports/8_timing.rpt $(FLOW_RUNS)/$(1)_placed.png
flow-clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Clock tree, global route, detailed route and the final layout, of the levels that have them
FLOW_ROUTED_LEVELS := tpg_link tpg
FLOW_CLOCK_TRUNK_tpg_link := core_clk clock_trunk_* clock_branch_* clock_delay_*
FLOW_CLOCK_TRUNK_tpg      := core_clk clock_trunk_*

# The top balances its registers against the partition's routed leaves
FLOW_CLOCK_INPUTS_tpg := $(FLOW_BUILD)/tpg_link/reports/13_clock.rpt

define flow_routed
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/10_clock.inputs,$(FLOW_BUILD)/$(1)/7_place.def $(call flow_constraints,$(1)) $(FLOW_LIB_SCRIPTS) flow/stages/clock.tcl flow/stages/clock_repair.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_CLOCK_INPUTS_$(1))))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/11_groute.inputs,$(FLOW_BUILD)/$(1)/10_clock.def $(call flow_constraints,$(1)) $(FLOW_LIB_SCRIPTS) flow/stages/groute.tcl flow/stages/groute_repair.tcl flow/stages/groute_report.tcl flow/$(1)/setup.tcl))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/12_route.inputs,$(FLOW_BUILD)/$(1)/11_groute.def $(call flow_constraints,$(1)) $(FLOW_LIB_SCRIPTS) flow/lib/trunk.tcl flow/stages/route.tcl flow/stages/route_repair.tcl flow/stages/spef_scale.py flow/$(1)/setup.tcl))
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/13_final.inputs,$(FLOW_BUILD)/$(1)/12_route.def $(call flow_constraints,$(1)) $(FLOW_LIB_SCRIPTS) flow/stages/final.tcl flow/$(1)/setup.tcl))

$(FLOW_BUILD)/$(1)/10_clock.def: $(FLOW_BUILD)/$(1)/10_clock.inputs
	$(call flow_layout,$(1),flow/stages/clock.tcl,10_tree)
	$(call flow_layout,$(1),flow/stages/clock_repair.tcl,10_clock)
	@cat $(FLOW_BUILD)/$(1)/reports/10_summary.rpt
$(FLOW_BUILD)/$(1)/11_groute.def: $(FLOW_BUILD)/$(1)/11_groute.inputs
	$(call flow_layout,$(1),flow/stages/groute.tcl,11_global)
	$(call flow_layout,$(1),flow/stages/groute_repair.tcl,11_groute)
	$(call flow_layout,$(1),flow/stages/groute_report.tcl,11_report)
	@cat $(FLOW_BUILD)/$(1)/reports/11_summary.rpt
$(FLOW_BUILD)/$(1)/12_route.def: $(FLOW_BUILD)/$(1)/12_route.inputs
	$(call flow_layout,$(1),flow/stages/route.tcl,12_droute)
	$(call flow_layout,$(1),flow/stages/route_repair.tcl,12_route)
$(FLOW_BUILD)/$(1)/final.def: $(FLOW_BUILD)/$(1)/13_final.inputs
	$(call flow_layout,$(1),flow/stages/final.tcl,13_final)
	@cat $(FLOW_BUILD)/$(1)/reports/13_summary.rpt

# Change on the routed level after a sign-off run, timed on that run's parasitics, and the final
# layout written again from it: make flow-eco-LEVEL after signoff run. The parasitics are only
# an order prerequisite. Once the ECO has run, the final layout and a later extraction are the
# ECO's own, and an ECO run again from the routed level with them would be timed on nets that it
# does not have, so it reruns only when the routed level or its scripts change.
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/12_eco.inputs,$(FLOW_BUILD)/$(1)/12_route.def $(call flow_constraints,$(1)) $(FLOW_LIB_SCRIPTS) flow/stages/eco.tcl flow/stages/final.tcl flow/$(1)/setup.tcl))
$(FLOW_BUILD)/$(1)/12_eco.def: $(FLOW_BUILD)/$(1)/12_eco.inputs | $(FLOW_BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef
	$(call flow_layout_from,$(1),flow/stages/eco.tcl,12_eco,12_route)
	$(call flow_layout_from,$(1),flow/stages/final.tcl,13_final_eco,12_eco)
	@cat $(FLOW_BUILD)/$(1)/reports/13_summary.rpt

.PHONY: flow-eco-$(1)
flow-eco-$(1): $(FLOW_BUILD)/$(1)/12_eco.def
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_BUILD)/$(1)/final.gds $(FLOW_RUNS)/$(1)_routed.png

# GDS, with the kit's cells and macros merged in
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def flow/stages/gds.py $(foreach block,$(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/$(block)/final.gds)
	@echo "gds: $(1)"
	@FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) FLOW_MACROS="$(FLOW_MACROS_$(1))" \
	FLOW_BLOCKS="$(FLOW_BLOCKS_$(1))" FLOW_BLOCK_DIR=$(FLOW_ABSTRACT_DIR) FLOW_BLOCK_GDS_DIR=$(FLOW_BUILD) \
	$(PYTHON_EXE) flow/stages/gds.py > $(FLOW_BUILD)/$(1)/logs/14_gds.log 2>&1 || (tail -5 $(FLOW_BUILD)/$(1)/logs/14_gds.log; exit 1)
	@tail -1 $(FLOW_BUILD)/$(1)/logs/14_gds.log

.PHONY: flow-clock-$(1) flow-groute-$(1) flow-route-$(1) flow-final-$(1)
flow-clock-$(1): $(FLOW_BUILD)/$(1)/10_clock.def
flow-groute-$(1): $(FLOW_BUILD)/$(1)/11_groute.def
flow-route-$(1): $(FLOW_BUILD)/$(1)/12_route.def
flow-final-$(1): $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.gds $(FLOW_RUNS)/$(1)_routed.png

# Picture of the routed level with its clock trunk
$(FLOW_RUNS)/$(1)_routed.png: $(FLOW_BUILD)/$(1)/final.def flow/stages/picture.py $(if $(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/tpg_link/final.def)
	@echo "picture: $(1) routed"
	@FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) FLOW_MACROS="$(FLOW_MACROS_$(1))" FLOW_SRAMS="$(FLOW_SRAMS)" \
	FLOW_PICTURE_DEF=final.def FLOW_PICTURE_CLOCK="$(FLOW_CLOCK_TRUNK_$(1))" FLOW_PICTURE_OUT=$$@ \
	FLOW_BLOCKS="$(FLOW_BLOCKS_$(1))" FLOW_BLOCK_DIR=$(FLOW_ABSTRACT_DIR) FLOW_BLOCK_LAYOUT=$(if $(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/tpg_link/final.def) \
	$(FLOW_PICTURE) > $(FLOW_BUILD)/$(1)/logs/picture_routed.log 2>&1 || (tail -5 $(FLOW_BUILD)/$(1)/logs/picture_routed.log; exit 1)
endef

$(foreach level,$(FLOW_ROUTED_LEVELS),$(eval $(call flow_routed,$(level))))

# The partition's abstract for the top: LEF and a timing view of each corner, each written in
# a session of its own so that no view takes another corner's delays. They come from the routed
# partition once it has been routed here, and are estimates from the placed one until then.
FLOW_ABSTRACT_FROM  ?= $(if $(wildcard $(FLOW_BUILD)/tpg_link/final.def),final,7_place)
FLOW_ABSTRACT_VIEWS := $(FLOW_ABSTRACT_DIR)/tpg_link.lef $(foreach corner,slow typical fast,$(FLOW_ABSTRACT_DIR)/tpg_link_$(corner).lib)
#
# The flow's extraction stands for the typical corner. Sign-off times the slow corner with every
# capacitance 12% up and the fast one 12% down, so a routed level's views are timed on copies of
# its extraction scaled alike.
FLOW_CAP_slow    := 1.12
FLOW_CAP_typical := 1.0
FLOW_CAP_fast    := 0.88

# $(call flow_corner_spefs,LEVEL): the scaled copies in the level's abstract folder
define flow_corner_spefs
	@for corner in slow typical fast; do \
	  case $$corner in slow) scale=$(FLOW_CAP_slow);; typical) scale=$(FLOW_CAP_typical);; fast) scale=$(FLOW_CAP_fast);; esac; \
	  python3 flow/stages/spef_scale.py $(FLOW_BUILD)/$(1)/final.spef $(FLOW_BUILD)/$(1)/abstract/final_$$corner.spef $$scale || exit 1; \
	done
endef

$(eval $(call flow_stamp,$(FLOW_BUILD)/tpg_link/abstract.inputs,$(FLOW_BUILD)/tpg_link/$(FLOW_ABSTRACT_FROM).def $(if $(filter final,$(FLOW_ABSTRACT_FROM)),$(FLOW_BUILD)/tpg_link/final.spef flow/stages/spef_scale.py) $(FLOW_LIB_SCRIPTS) flow/stages/abstract.tcl $(call flow_constraints,tpg_link),$(FLOW_ABSTRACT_FROM) $(FLOW_CAP_slow) $(FLOW_CAP_fast)))
$(FLOW_ABSTRACT_VIEWS) &: $(FLOW_BUILD)/tpg_link/abstract.inputs
	@mkdir -p $(FLOW_ABSTRACT_DIR)
	$(if $(filter final,$(FLOW_ABSTRACT_FROM)),$(call flow_corner_spefs,tpg_link))
	$(call flow_layout,tpg_link,flow/stages/abstract.tcl,abstract_slow,slow)
	$(call flow_layout,tpg_link,flow/stages/abstract.tcl,abstract_typical,typical)
	$(call flow_layout,tpg_link,flow/stages/abstract.tcl,abstract_fast,fast)

.PHONY: flow-abstract flow-views-tpg_link flow-ci
flow-abstract: $(FLOW_ABSTRACT_VIEWS)

# The routed partition and its views for the top
flow-views-tpg_link: flow-final-tpg_link
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_ABSTRACT_FROM=final flow-abstract

# The top's early sign-off times the partitions' pins by these views, so they come first
early-tpg: $(FLOW_ABSTRACT_VIEWS)

# CI: the partition through global placement, its layout checks, then equivalence with the RTL
flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_BUILD)/tpg_link/6_stitch.def && \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-ci-checks && \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-ci-equivalence; \
	status=$$?; echo "flow-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: flow-ci-checks flow-ci-equivalence
flow-ci-checks: $(FLOW_BUILD)/tpg_link/6_stitch.def
	@rm -f $(FLOW_BUILD)/tpg_link/reports/ci.rpt
	$(call flow_layout,tpg_link,flow/stages/ci.tcl,ci); status=$$?; cat $(FLOW_BUILD)/tpg_link/reports/ci.rpt 2>/dev/null; exit $$status
	@if grep -E '$(LAYOUT_UNMATCHED)' $(FLOW_BUILD)/tpg_link/logs/ci.log; then \
	  echo "flow-ci: a constraint matches nothing"; exit 1; fi
	@if grep -iE '$(LAYOUT_UNCONSTRAINED)' $(FLOW_BUILD)/tpg_link/logs/ci.log; then \
	  echo "flow-ci: an endpoint is unconstrained"; exit 1; fi

flow-ci-equivalence: $(FLOW_BUILD)/tpg_link/6_stitch.def
	$(EQUIVALENCE) tpg_link $(FLOW_BUILD)/tpg_link/6_stitch.v $(FLOW_BUILD)/tpg_link/1_synth/stages \
	  $(FLOW_BUILD)/tpg_link/equivalence "$(FLOW_CLOCKS_tpg_link)" "$(FLOW_RESETS_tpg_link)" "$(FLOW_MACROS_tpg_link)" "$(FLOW_BLOCKS_tpg_link)" \
	  $(FLOW_FILES_tpg_link)
