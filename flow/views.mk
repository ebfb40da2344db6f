# Hand-off views of both levels for chip integration, included by the top Makefile after flow/flow.mk

VIEWS_DIR     ?= $(FLOW_BUILD)/views
VIEWS_CORNERS := slow typical fast

# The layout that a level's final files must come from: the top's change after sign-off where it has one
views_source = $(if $(wildcard $(FLOW_BUILD)/$(1)/12_eco.def),12_eco,12_route)

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _power.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(FLOW_MODES),_$(mode).sdc))

.PHONY: views views-help

views-help:
	@echo "views               GDS, LEF, Liberty by corner, netlists, SPEF by corner and SDC by mode"
	@echo "                    of both levels in $(VIEWS_DIR), from their final layouts"

# The top as the chip places it: its LEF and a timing view of each corner, written by the
# partition's abstract script, each corner in a session of its own
VIEWS_TOP_ABSTRACT := $(FLOW_BUILD)/tpg/abstract/tpg.lef $(foreach corner,$(VIEWS_CORNERS),$(FLOW_BUILD)/tpg/abstract/tpg_$(corner).lib)
$(eval $(call flow_stamp,$(FLOW_BUILD)/tpg/abstract.inputs,$(FLOW_BUILD)/tpg/final.def $(FLOW_BUILD)/tpg/final.spef flow/stages/spef_scale.py $(FLOW_ABSTRACT_VIEWS) $(FLOW_LIB_SCRIPTS) flow/stages/abstract.tcl flow/tpg/setup.tcl $(call flow_constraints,tpg),final))
$(VIEWS_TOP_ABSTRACT): private FLOW_ABSTRACT_FROM = final
$(VIEWS_TOP_ABSTRACT) &: $(FLOW_BUILD)/tpg/abstract.inputs
	@mkdir -p $(FLOW_BUILD)/tpg/abstract
	$(call flow_corner_spefs,tpg)
	$(call flow_layout,tpg,flow/stages/abstract.tcl,abstract_slow,slow)
	$(call flow_layout,tpg,flow/stages/abstract.tcl,abstract_typical,typical)
	$(call flow_layout,tpg,flow/stages/abstract.tcl,abstract_fast,fast)

views_abstract_tpg_link := $(FLOW_ABSTRACT_VIEWS)
views_abstract_tpg      := $(VIEWS_TOP_ABSTRACT)

define views_level
# Netlist with supplies, constraints by mode and parasitics by corner
$(eval $(call flow_stamp,$(FLOW_BUILD)/$(1)/15_views.inputs,$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef $(FLOW_LIB_SCRIPTS) flow/stages/views.tcl flow/stages/spef_scale.py flow/$(1)/setup.tcl $(call flow_constraints,$(1)) $(if $(FLOW_BLOCKS_$(1)),$(FLOW_ABSTRACT_VIEWS)),slow=$(FLOW_CAP_slow) fast=$(FLOW_CAP_fast)))
$(FLOW_BUILD)/$(1)/final_power.v $(FLOW_BUILD)/$(1)/final_slow.spef $(FLOW_BUILD)/$(1)/final_fast.spef $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(1)/final_$(mode).sdc) &: $(FLOW_BUILD)/$(1)/15_views.inputs
	$(call flow_layout,$(1),flow/stages/views.tcl,15_views)
	@python3 flow/stages/spef_scale.py $(FLOW_BUILD)/$(1)/final.spef $(FLOW_BUILD)/$(1)/final_slow.spef $(FLOW_CAP_slow)
	@python3 flow/stages/spef_scale.py $(FLOW_BUILD)/$(1)/final.spef $(FLOW_BUILD)/$(1)/final_fast.spef $(FLOW_CAP_fast)

# The views, each a copy of a file that the flow wrote. A final layout written from an older
# stage than the level's last one (a top whose change was left out) is refused.
$(call views_files,$(1)) &: $(FLOW_BUILD)/$(1)/final_power.v $(FLOW_BUILD)/$(1)/final.gds $(views_abstract_$(1))
	@cmp -s $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/$(call views_source,$(1)).def || \
	  { echo "views: $(FLOW_BUILD)/$(1)/final.def is not the layout of $(call views_source,$(1)).def"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/$(1)
	@echo "views: $(1) from $(call views_source,$(1))"
	@cp $(FLOW_BUILD)/$(1)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	@cp $(FLOW_BUILD)/$(1)/abstract/$(1).lef $(VIEWS_DIR)/$(1)/$(1).lef
	@cp $(FLOW_BUILD)/$(1)/final.v $(VIEWS_DIR)/$(1)/$(1).v
	@cp $(FLOW_BUILD)/$(1)/final_power.v $(VIEWS_DIR)/$(1)/$(1)_power.v
	@for corner in $(VIEWS_CORNERS); do cp $(FLOW_BUILD)/$(1)/abstract/$(1)_$$$$corner.lib $(VIEWS_DIR)/$(1)/; done
	@cp $(FLOW_BUILD)/$(1)/final_slow.spef $(VIEWS_DIR)/$(1)/$(1)_slow.spef
	@cp $(FLOW_BUILD)/$(1)/final.spef $(VIEWS_DIR)/$(1)/$(1)_typical.spef
	@cp $(FLOW_BUILD)/$(1)/final_fast.spef $(VIEWS_DIR)/$(1)/$(1)_fast.spef
	@for mode in $(FLOW_MODES); do cp $(FLOW_BUILD)/$(1)/final_$$$$mode.sdc $(VIEWS_DIR)/$(1)/$(1)_$$$$mode.sdc; done

.PHONY: views-$(1)
views-$(1): $(call views_files,$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call views_level,$(level))))

# Both levels from their final layouts. The partition's abstract is written from its routed
# layout first, as for the top's own flow.
views:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-views-tpg_link && \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_ABSTRACT_FROM=final $(addprefix views-,$(FLOW_LEVELS)); \
	status=$$?; du -sh $(addprefix $(VIEWS_DIR)/,$(FLOW_LEVELS)) 2>/dev/null; \
	echo "views: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
