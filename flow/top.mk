# ----------------------------------------------------------------
# top.mk : imw_top stages from RTL to GDS and views
# ----------------------------------------------------------------
# Each stage reruns when the content of its inputs changes. A stage's .hash file holds one digest of its
# inputs and is rewritten only when that digest moves, so file dates alone never start a stage.

SHELL          := /bin/bash
TOP_BUILD      ?= build/imw_top
TOP_DESIGN     ?= designs/imw_top.json
TOP_CONFIG     ?= signoff/imw_top.toml
TOP_SDC        ?= constraints/imw_top_func.sdc
TOP_SHIFT_SDC  ?= constraints/imw_top_shift.sdc
SLICE_DIR      ?= $(or $(SLICE_BUILD),build/imw_slice)
SLICE_DB       ?= $(SLICE_DIR)/4_place.odb
SLICE_GDS      ?= $(SLICE_DIR)/6_final.gds
TOP_SLICE_SOURCE ?= routed
SLICE_SDC      ?= constraints/imw_slice_func.sdc
PYTHON         ?= python3
YOSYS          ?= yosys
OPENROAD       ?= openroad
KLAYOUT        ?= klayout
SIGNOFF        ?= signoff
TOP_RTL        ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')

TOP_SETTINGS   := flow/top_settings.tcl
TOP_SCRIPTS    := flow/scripts
TOP_VIEWS      := $(TOP_BUILD)/slice
TOP_LOAD       := $(TOP_SCRIPTS)/top_load.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BUILD)/views.hash
TOP_RUN         = FLOW_DIR=$(CURDIR)/flow TOP_BUILD=$(CURDIR)/$(TOP_BUILD) FLOW_SDC=$(CURDIR)/$(TOP_SDC) \
                  SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS)
TOP_FUNC        = $(TOP_RUN) FLOW_MODE=func
TOP_SHIFT       = FLOW_DIR=$(CURDIR)/flow TOP_BUILD=$(CURDIR)/$(TOP_BUILD) FLOW_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) \
                  SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS) FLOW_MODE=shift
TOP_OPENROAD    = $(OPENROAD) -no_init -no_splash -exit
TOP_CLOCKED     = $(TOP_SCRIPTS)/top_load_clocked.tcl $(TOP_SCRIPTS)/top_reports.tcl $(TOP_SETTINGS) $(TOP_SDC) \
                  $(TOP_SHIFT_SDC) $(TOP_BUILD)/views.hash
TOP_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_HANDOFF    := $(TOP_BUILD)/imw_top.lef $(foreach corner,slow typical fast,$(TOP_BUILD)/imw_top_$(corner).lib)

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------
.PHONY: top-synth top-views top-floorplan top-scan top-pdn top-global top-chains top-place top-ci top-early \
        top-early-synth top-clean top-inputs top-cts top-repair top-groute top-route top-eco top-scan-eco top-final top-gds top-handoff \
        top-all top-check top-check-bad top-signoff

top-synth:     $(TOP_BUILD)/1_synth.v
top-views:     $(TOP_BUILD)/views.hash
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan:      $(TOP_BUILD)/2_scan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-global:    $(TOP_BUILD)/4_1_global.odb
top-chains:    $(TOP_BUILD)/4_2_chains.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-cts:       $(TOP_BUILD)/5_cts.odb
top-repair:    $(TOP_BUILD)/5_2_hold.odb
top-groute:    $(TOP_BUILD)/6_1_groute.odb
top-route:     $(TOP_BUILD)/6_2_route.odb
top-eco:       $(TOP_BUILD)/6_3_eco.odb
top-scan-eco:  $(TOP_BUILD)/6_4_scan.odb
top-final:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_BUILD)/6_final.gds
top-handoff:   $(TOP_HANDOFF)
top-all:       top-gds top-handoff
top-ci:        top-early-synth

top-early: $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run $(TOP_CONFIG) --early $<

top-early-synth: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run $(TOP_CONFIG) --early $<

top-clean:
	rm -rf $(TOP_BUILD)

top-signoff: top-all
	$(SIGNOFF) run $(TOP_CONFIG) --out build/signoff/imw_top_full

# ----------------------------------------------------------------
# Floorplan and scan targets of the placed top
# ----------------------------------------------------------------
top-check: $(TOP_BUILD)/4_place.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(TOP_SETTINGS) $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

# The check must fail on settings that miss the targets.
top-check-bad: $(TOP_BUILD)/4_place.odb
	@if CHECK_ODB=$< CHECK_SETTINGS=tests/cases/top_settings_bad.tcl \
	  $(TOP_OPENROAD) scripts/check_floorplan_top.tcl; then \
	  echo "check_floorplan_top.tcl passed tests/cases/top_settings_bad.tcl"; exit 1; \
	fi

# ----------------------------------------------------------------
# Power sources in the sign-off configuration
# ----------------------------------------------------------------
.PHONY: top-power-sources top-power-check top-power-check-bad

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/6_final.odb scripts/power/power_sources.tcl
	POWER_ODB=$< POWER_LAYER=TopMetal2 POWER_OUT=$@ $(TOP_OPENROAD) scripts/power/power_sources.tcl

top-power-sources: $(TOP_BUILD)/power_sources.toml
	$(PYTHON) scripts/power/config_sources.py $(TOP_CONFIG) $< --write

top-power-check: $(TOP_BUILD)/power_sources.toml
	$(PYTHON) scripts/power/config_sources.py $(TOP_CONFIG) $<

# The comparison must fail on sources of another outline.
top-power-check-bad:
	@if $(PYTHON) scripts/power/config_sources.py $(TOP_CONFIG) tests/cases/power_sources_other_outline.toml; then \
	  echo "config_sources.py accepted tests/cases/power_sources_other_outline.toml"; exit 1; \
	fi

# ----------------------------------------------------------------
# Input digests
# ----------------------------------------------------------------
# Tool versions count as inputs too.
$(TOP_BUILD)/tools.txt: top-inputs
	@mkdir -p $(@D)
	@{ $(YOSYS) -V; $(OPENROAD) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call top_digest,FILES): rewrite the target only if the digest of FILES and their names changed
define top_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# The routed slice's abstract, timing views and GDS are the default, and make builds them first where the
# slice's stages are included. TOP_SLICE_SOURCE=placed writes early views from the slice's placed database
# instead, for work on the top before the slice is routed; without that database the abstract is the planned
# outline with the slice's RTL ports, and the slice has no timing view. The views are copied under the top's
# build, so that a slice rebuilt later does not change them under a finished top stage.
TOP_VIEW_FILES     := $(TOP_VIEWS)/imw_slice.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/imw_slice_$(corner).lib)
ifeq ($(TOP_SLICE_SOURCE),routed)
TOP_VIEW_FILES     += $(TOP_VIEWS)/imw_slice_scan_offsets.txt
TOP_SLICE_FILES    := $(SLICE_DIR)/imw_slice.lef $(foreach corner,slow typ fast,$(SLICE_DIR)/imw_slice_$(corner).lib) \
                      $(SLICE_DIR)/imw_slice_scan_offsets.txt
TOP_VIEW_INPUTS    := $(TOP_SLICE_FILES)
else ifeq ($(TOP_SLICE_SOURCE),placed)
TOP_PLACED_SLICE   := $(SLICE_BUILD)$(wildcard $(SLICE_DB))
ifneq ($(TOP_PLACED_SLICE),)
TOP_VIEW_INPUTS    := $(SLICE_DB) $(SLICE_SDC) $(TOP_SCRIPTS)/top_slice_views.tcl $(TOP_SETTINGS) $(TOP_BUILD)/tools.txt
else
TOP_VIEW_INPUTS    := $(TOP_BUILD)/slice_ports.v $(TOP_SCRIPTS)/top_slice_stub.tcl $(TOP_SETTINGS) $(TOP_BUILD)/tools.txt
TOP_VIEW_FILES     := $(TOP_VIEWS)/imw_slice.lef
endif
else
$(error TOP_SLICE_SOURCE is $(TOP_SLICE_SOURCE), not routed or placed)
endif

TOP_SYNTH_INPUTS     := $(TOP_SCRIPTS)/top_synth.tcl $(TOP_SETTINGS) $(TOP_BUILD)/tools.txt
TOP_FLOORPLAN_INPUTS := $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_SCAN_INPUTS      := $(TOP_SCRIPTS)/top_scan_replace.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_PDN_INPUTS       := $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_GLOBAL_INPUTS    := $(TOP_SCRIPTS)/top_place_global.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_CHAIN_INPUTS     := $(TOP_SCRIPTS)/top_scan_stitch.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_TIE_INPUTS       := $(TOP_SCRIPTS)/top_ties.tcl $(TOP_SCRIPTS)/tie_clusters.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_PLACE_INPUTS     := $(TOP_SCRIPTS)/top_place_detail.tcl $(TOP_SCRIPTS)/mirror.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_CTS_INPUTS       := $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/gated_trees.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_REPAIR_INPUTS    := $(TOP_SCRIPTS)/top_repair.tcl $(TOP_CLOCKED) $(TOP_BUILD)/tools.txt
TOP_GROUTE_INPUTS    := $(TOP_SCRIPTS)/top_groute.tcl $(TOP_SCRIPTS)/sram_diodes.tcl $(TOP_CLOCKED) $(TOP_BUILD)/tools.txt
TOP_ROUTE_INPUTS     := $(TOP_SCRIPTS)/top_route.tcl $(TOP_CLOCKED) $(TOP_BUILD)/tools.txt
TOP_ECO_INPUTS       := $(TOP_SCRIPTS)/top_route_eco.tcl $(TOP_SCRIPTS)/eco_repair.tcl $(TOP_CLOCKED) $(TOP_BUILD)/tools.txt
TOP_SCAN_ECO_INPUTS  := $(TOP_SCRIPTS)/top_scan_eco.tcl $(TOP_SCRIPTS)/eco_repair.tcl $(TOP_SCRIPTS)/handoff_spef.tcl \
                        $(TOP_CLOCKED) $(TOP_BUILD)/tools.txt
TOP_FINAL_INPUTS     := $(TOP_SCRIPTS)/top_final.tcl $(TOP_CLOCKED) $(TOP_BUILD)/tools.txt
TOP_GDS_INPUTS       := $(TOP_SCRIPTS)/top_stream.py $(TOP_SETTINGS) $(SLICE_GDS) $(TOP_VIEWS)/imw_slice.lef \
                        $(TOP_PLATFORM)/sg13g2.lyt $(TOP_PLATFORM)/sg13g2.map
TOP_HANDOFF_INPUTS   := $(TOP_SCRIPTS)/top_views.tcl $(TOP_SETTINGS) $(TOP_SDC) \
                        $(TOP_BUILD)/views.hash $(TOP_BUILD)/tools.txt

$(TOP_BUILD)/1_synth.hash: $(TOP_SYNTH_INPUTS) $(TOP_RTL) top-inputs
	$(call top_digest,$(TOP_SYNTH_INPUTS) $(TOP_RTL))

$(TOP_BUILD)/views.hash: $(TOP_VIEW_INPUTS) top-inputs
	$(call top_digest,$(TOP_VIEW_INPUTS))

$(TOP_BUILD)/2_floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_FLOORPLAN_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/2_scan.hash: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCAN_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_SCAN_INPUTS))

$(TOP_BUILD)/3_pdn.hash: $(TOP_BUILD)/2_scan.odb $(TOP_PDN_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_PDN_INPUTS))

$(TOP_BUILD)/4_1_global.hash: $(TOP_BUILD)/3_pdn.odb $(TOP_GLOBAL_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_GLOBAL_INPUTS))

$(TOP_BUILD)/4_2_chains.hash: $(TOP_BUILD)/4_1_global.odb $(TOP_CHAIN_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_CHAIN_INPUTS))

$(TOP_BUILD)/4_3_ties.hash: $(TOP_BUILD)/4_2_chains.odb $(TOP_TIE_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_TIE_INPUTS))

$(TOP_BUILD)/4_place.hash: $(TOP_BUILD)/4_3_ties.odb $(TOP_PLACE_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_PLACE_INPUTS))

$(TOP_BUILD)/5_cts.hash: $(TOP_BUILD)/4_place.odb $(TOP_CTS_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_CTS_INPUTS))

$(TOP_BUILD)/5_1_repair.hash: $(TOP_BUILD)/5_cts.odb $(TOP_REPAIR_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_REPAIR_INPUTS))

$(TOP_BUILD)/5_2_hold.hash: $(TOP_BUILD)/5_1_repair.odb $(TOP_REPAIR_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_REPAIR_INPUTS))

$(TOP_BUILD)/6_1_groute.hash: $(TOP_BUILD)/5_2_hold.odb $(TOP_GROUTE_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_GROUTE_INPUTS))

$(TOP_BUILD)/6_2_route.hash: $(TOP_BUILD)/6_1_groute.odb $(TOP_ROUTE_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_ROUTE_INPUTS))

$(TOP_BUILD)/6_3_eco.hash: $(TOP_BUILD)/6_2_route.odb $(TOP_ECO_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_ECO_INPUTS))

$(TOP_BUILD)/6_4_scan.hash: $(TOP_BUILD)/6_3_eco.odb $(TOP_SCAN_ECO_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_SCAN_ECO_INPUTS))

$(TOP_BUILD)/6_final.hash: $(TOP_BUILD)/6_4_scan.odb $(TOP_FINAL_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_FINAL_INPUTS))

$(TOP_BUILD)/6_gds.hash: $(TOP_BUILD)/6_final.def $(TOP_GDS_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_GDS_INPUTS))

$(TOP_BUILD)/handoff.hash: $(TOP_BUILD)/6_final.odb $(TOP_HANDOFF_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_HANDOFF_INPUTS))

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------
# $(call top_stage,TOOL COMMAND,LOG): run one stage, keep its log and time, show the log's end on failure
define top_stage
	@echo "$(@F): running"
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then \
	  echo "$(@F): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/times.txt; \
	else \
	  tail -n 30 $(2); echo "$(@F): failed, see $(2)"; exit 1; \
	fi
endef

$(TOP_BUILD)/1_synth.v $(TOP_BUILD)/slice_ports.v &: $(TOP_BUILD)/1_synth.hash
	$(call top_stage,$(TOP_RUN) TOP_RTL="$(TOP_RTL)" $(YOSYS) -c $(TOP_SCRIPTS)/top_synth.tcl,$(TOP_BUILD)/1_synth.log)

# Each timing view is written in a session of its own
ifeq ($(TOP_SLICE_SOURCE),routed)
$(TOP_VIEW_FILES) &: $(TOP_BUILD)/views.hash
	@mkdir -p $(TOP_VIEWS)
	cp $(SLICE_DIR)/imw_slice.lef $(TOP_VIEWS)/imw_slice.lef
	cp $(SLICE_DIR)/imw_slice_slow.lib $(TOP_VIEWS)/imw_slice_slow.lib
	cp $(SLICE_DIR)/imw_slice_typ.lib $(TOP_VIEWS)/imw_slice_typical.lib
	cp $(SLICE_DIR)/imw_slice_fast.lib $(TOP_VIEWS)/imw_slice_fast.lib
	cp $(SLICE_DIR)/imw_slice_scan_offsets.txt $(TOP_VIEWS)/imw_slice_scan_offsets.txt
else ifneq ($(TOP_PLACED_SLICE),)
$(TOP_VIEW_FILES) &: $(TOP_BUILD)/views.hash
	$(call top_stage,$(TOP_RUN) SLICE_DB=$(SLICE_DB) SLICE_SDC=$(CURDIR)/$(SLICE_SDC) VIEW_CORNER=lef \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_slice_views.tcl,$(TOP_BUILD)/views_lef.log)
	@for corner in slow typical fast; do \
	  $(TOP_RUN) SLICE_DB=$(SLICE_DB) SLICE_SDC=$(CURDIR)/$(SLICE_SDC) VIEW_CORNER=$$corner \
	    $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_slice_views.tcl > $(TOP_BUILD)/views_$$corner.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/views_$$corner.log; exit 1; }; \
	done
else
$(TOP_VIEW_FILES) &: $(TOP_BUILD)/views.hash
	$(call top_stage,$(TOP_RUN) $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_slice_stub.tcl,$(TOP_BUILD)/views_stub.log)
endif

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash $(TOP_VIEW_FILES)
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/1_synth.v $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_floorplan.tcl,$(TOP_BUILD)/2_floorplan.log)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/2_floorplan.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_scan_replace.tcl,$(TOP_BUILD)/2_scan.log)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/2_scan.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_pdn.tcl,$(TOP_BUILD)/3_pdn.log)

$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/4_1_global.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/3_pdn.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_place_global.tcl,$(TOP_BUILD)/4_1_global.log)

$(TOP_BUILD)/4_2_chains.odb: $(TOP_BUILD)/4_2_chains.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/4_1_global.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_scan_stitch.tcl,$(TOP_BUILD)/4_2_chains.log)

$(TOP_BUILD)/4_3_ties.odb: $(TOP_BUILD)/4_3_ties.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/4_2_chains.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_ties.tcl,$(TOP_BUILD)/4_3_ties.log)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/4_3_ties.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_place_detail.tcl,$(TOP_BUILD)/4_place.log)

# ----------------------------------------------------------------
# Clock tree, repair and routing
# ----------------------------------------------------------------
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/4_place.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_cts.tcl,$(TOP_BUILD)/5_cts.log)

# Each mode is repaired in a session of its own: mission setup and hold first, then shift hold.
$(TOP_BUILD)/5_1_repair.odb: $(TOP_BUILD)/5_1_repair.hash
	$(call top_stage,$(TOP_FUNC) STAGE_INPUT=$(TOP_BUILD)/5_cts.odb STAGE_OUTPUT=$@ $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_repair.tcl,$(TOP_BUILD)/5_1_repair.log)

$(TOP_BUILD)/5_2_hold.odb: $(TOP_BUILD)/5_2_hold.hash
	$(call top_stage,$(TOP_SHIFT) STAGE_INPUT=$(TOP_BUILD)/5_1_repair.odb STAGE_OUTPUT=$@ $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_repair.tcl,$(TOP_BUILD)/5_2_hold.log)

$(TOP_BUILD)/6_1_groute.odb: $(TOP_BUILD)/6_1_groute.hash
	$(call top_stage,$(TOP_FUNC) STAGE_INPUT=$(TOP_BUILD)/5_2_hold.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_groute.tcl,$(TOP_BUILD)/6_1_groute.log)

$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/6_2_route.hash
	$(call top_stage,$(TOP_FUNC) $(if $(ROUTE_THREADS),ROUTE_THREADS=$(ROUTE_THREADS)) STAGE_INPUT=$(TOP_BUILD)/6_1_groute.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_route.tcl,$(TOP_BUILD)/6_2_route.log)

# The routed wires are extracted in a session of their own, then slew and capacitance are repaired on them.
$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/6_3_eco.hash
	$(call top_stage,$(TOP_FUNC) ECO_STEP=extract STAGE_INPUT=$(TOP_BUILD)/6_2_route.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_route_eco.tcl,$(TOP_BUILD)/6_3_extract.log)
	$(call top_stage,$(TOP_FUNC) ECO_STEP=repair $(if $(ROUTE_THREADS),ROUTE_THREADS=$(ROUTE_THREADS)) STAGE_INPUT=$(TOP_BUILD)/6_2_route.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_route_eco.tcl,$(TOP_BUILD)/6_3_eco.log)

# Shift hold is repaired again on the routed wires, in a second ECO. Its parasitics are extracted as for the
# hand-off, one session a corner at the sign-off capacitance scale, and read ahead of the constraints.
TOP_SCAN_SPEF = LOAD_SPEF_slow=$(CURDIR)/$(TOP_BUILD)/6_4_scan_before_slow.spef \
                LOAD_SPEF_fast=$(CURDIR)/$(TOP_BUILD)/6_4_scan_before_fast.spef
$(TOP_BUILD)/6_4_scan.odb: $(TOP_BUILD)/6_4_scan.hash
	@for corner in slow fast; do \
	  HANDOFF_DB=$(TOP_BUILD)/6_3_eco.odb HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(TOP_BUILD)/6_4_scan_before_$$corner.spef \
	    $(TOP_OPENROAD) $(TOP_SCRIPTS)/handoff_spef.tcl > $(TOP_BUILD)/6_4_extract_$$corner.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/6_4_extract_$$corner.log; exit 1; }; \
	done
	$(call top_stage,$(TOP_SHIFT) $(TOP_SCAN_SPEF) ECO_STEP=repair $(if $(ROUTE_THREADS),ROUTE_THREADS=$(ROUTE_THREADS)) STAGE_INPUT=$(TOP_BUILD)/6_3_eco.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_scan_eco.tcl,$(TOP_BUILD)/6_4_scan.log)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.hash
	$(call top_stage,$(TOP_FUNC) STAGE_INPUT=$(TOP_BUILD)/6_4_scan.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_final.tcl,$(TOP_BUILD)/6_final.log)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# ----------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------
# The kit's layer files are copied beside the build, and the stream script points their LEFs at the DEF's
# folder. The four slice instances take the routed slice's GDS.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_gds.hash
	@mkdir -p $(TOP_BUILD)/klayout
	@cp $(TOP_PLATFORM)/sg13g2.lyt $(TOP_PLATFORM)/sg13g2.map $(TOP_PLATFORM)/sg13g2.lyp $(TOP_BUILD)/klayout/
	$(call top_stage,$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/top_stream.py \
	  -rd tech_file=$(TOP_BUILD)/klayout/sg13g2.lyt -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd lef_files="$$(tclsh <<< 'source $(TOP_SETTINGS); puts [concat $$tech_lef $$cell_lef $$sram_lef]') $(TOP_VIEWS)/imw_slice.lef" \
	  -rd gds_files="$$(tclsh <<< 'source $(TOP_SETTINGS); puts [concat $$cell_gds $$sram_gds]')" \
	  -rd block_gds=$(SLICE_GDS) -rd block_cell=imw_slice -rd top_cell=imw_top -rd out_file=$@,$(TOP_BUILD)/6_gds.log)

# Each view comes from a session that holds only its own corner.
$(TOP_BUILD)/imw_top.lef: $(TOP_BUILD)/handoff.hash
	$(call top_stage,$(TOP_RUN) VIEW=lef STAGE_INPUT=$(TOP_BUILD)/6_final.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_views.tcl,$(TOP_BUILD)/handoff_lef.log)

$(TOP_BUILD)/imw_top_%.lib: $(TOP_BUILD)/handoff.hash
	$(call top_stage,$(TOP_RUN) VIEW=$* STAGE_INPUT=$(TOP_BUILD)/6_final.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_views.tcl,$(TOP_BUILD)/handoff_$*.log)

# ----------------------------------------------------------------
# Supply shapes inside the outline
# ----------------------------------------------------------------
.PHONY: top-check-supply top-check-supply-bad

TOP_SUPPLY_DB   ?= $(TOP_BUILD)/6_final.odb
TOP_SUPPLY_BAD  ?= build/imw_top_core_at_die
TOP_SUPPLY_CASE := tests/cases/top_settings_core_at_die.tcl
TOP_SUPPLY_RUN   = FLOW_DIR=$(CURDIR)/$(TOP_SUPPLY_BAD)/flow TOP_BUILD=$(CURDIR)/$(TOP_SUPPLY_BAD) \
                   FLOW_SDC=$(CURDIR)/$(TOP_SDC) SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS)

top-check-supply: $(TOP_SUPPLY_DB)
	CHECK_ODB=$< CHECK_ONLY=supply $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

# The stages read their settings from FLOW_DIR, so the case's build gets a flow folder of its own that holds
# the case's settings and links the flow's scripts.
$(TOP_SUPPLY_BAD)/3_pdn.odb: $(TOP_SUPPLY_CASE) $(TOP_BUILD)/1_synth.v $(TOP_VIEW_FILES) $(TOP_FLOORPLAN_INPUTS) \
                             $(TOP_PDN_INPUTS)
	@mkdir -p $(TOP_SUPPLY_BAD)/flow
	@ln -sfn $(CURDIR)/$(TOP_SUPPLY_CASE) $(TOP_SUPPLY_BAD)/flow/top_settings.tcl
	@ln -sfn $(CURDIR)/$(TOP_SCRIPTS) $(TOP_SUPPLY_BAD)/flow/scripts
	$(TOP_SUPPLY_RUN) STAGE_INPUT=$(TOP_BUILD)/1_synth.v $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_floorplan.tcl \
	  > $(TOP_SUPPLY_BAD)/2_floorplan.log 2>&1 || { tail -n 30 $(TOP_SUPPLY_BAD)/2_floorplan.log; exit 1; }
	$(TOP_SUPPLY_RUN) STAGE_INPUT=$(TOP_SUPPLY_BAD)/2_floorplan.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_pdn.tcl \
	  > $(TOP_SUPPLY_BAD)/3_pdn.log 2>&1 || { tail -n 30 $(TOP_SUPPLY_BAD)/3_pdn.log; exit 1; }

# The check must fail on rows that start on the die's edges, with shapes past the outline and not an error.
top-check-supply-bad: $(TOP_SUPPLY_BAD)/3_pdn.odb
	@CHECK_ODB=$< CHECK_ONLY=supply $(TOP_OPENROAD) scripts/check_floorplan_top.tcl > $(TOP_SUPPLY_BAD)/check.log 2>&1; \
	status=$$?; grep -E '^(MISS|PASS|SUPPLY)' $(TOP_SUPPLY_BAD)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^SUPPLY CHECK FAILED' $(TOP_SUPPLY_BAD)/check.log \
	  || ! grep -q '^MISS  supply: .* reach past the outline' $(TOP_SUPPLY_BAD)/check.log; then \
	  echo "check_floorplan_top.tcl found no supply shape past the outline with $(TOP_SUPPLY_CASE)"; exit 1; \
	fi
