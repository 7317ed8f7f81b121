# ----------------------------------------------------------------
# top.mk : imw_top stages from RTL to legal placement
# ----------------------------------------------------------------
# Each stage reruns when the content of its inputs changes. A stage's .hash file holds one digest of its
# inputs and is rewritten only when that digest moves, so file dates alone never start a stage.

TOP_BUILD      ?= build/imw_top
TOP_DESIGN     ?= designs/imw_top.json
TOP_CONFIG     ?= signoff/imw_top.toml
TOP_SDC        ?= constraints/imw_top_func.sdc
SLICE_DB       ?= $(or $(SLICE_BUILD),build/imw_slice)/4_place.odb
SLICE_SDC      ?= constraints/imw_slice_func.sdc
PYTHON         ?= python3
YOSYS          ?= yosys
OPENROAD       ?= openroad
SIGNOFF        ?= signoff
TOP_RTL        ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')

TOP_SETTINGS   := flow/top_settings.tcl
TOP_SCRIPTS    := flow/scripts
TOP_VIEWS      := $(TOP_BUILD)/slice
TOP_LOAD       := $(TOP_SCRIPTS)/top_load.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BUILD)/views.hash
TOP_RUN         = FLOW_DIR=$(CURDIR)/flow TOP_BUILD=$(CURDIR)/$(TOP_BUILD) FLOW_SDC=$(CURDIR)/$(TOP_SDC) \
                  SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS)
TOP_OPENROAD    = $(OPENROAD) -no_init -no_splash -exit

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------
.PHONY: top-synth top-views top-floorplan top-scan top-pdn top-global top-chains top-place top-ci top-early \
        top-early-synth top-clean top-inputs

top-synth:     $(TOP_BUILD)/1_synth.v
top-views:     $(TOP_BUILD)/views.hash
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan:      $(TOP_BUILD)/2_scan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-global:    $(TOP_BUILD)/4_1_global.odb
top-chains:    $(TOP_BUILD)/4_2_chains.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-ci:        top-early-synth

top-early: $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run $(TOP_CONFIG) --early $<

top-early-synth: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run $(TOP_CONFIG) --early $<

top-clean:
	rm -rf $(TOP_BUILD)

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

# The slice's placed database gives the abstract and a timing view per corner, and make builds it first where
# the slice's stages are included. Without them, and until it exists, the abstract is the planned outline with
# the slice's RTL ports, and the slice has no timing view.
TOP_PLACED_SLICE := $(SLICE_BUILD)$(wildcard $(SLICE_DB))
ifneq ($(TOP_PLACED_SLICE),)
TOP_VIEW_INPUTS    := $(SLICE_DB) $(SLICE_SDC) $(TOP_SCRIPTS)/top_slice_views.tcl $(TOP_SETTINGS) $(TOP_BUILD)/tools.txt
TOP_VIEW_FILES     := $(TOP_VIEWS)/imw_slice.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/imw_slice_$(corner).lib)
else
TOP_VIEW_INPUTS    := $(TOP_BUILD)/slice_ports.v $(TOP_SCRIPTS)/top_slice_stub.tcl $(TOP_SETTINGS) $(TOP_BUILD)/tools.txt
TOP_VIEW_FILES     := $(TOP_VIEWS)/imw_slice.lef
endif

TOP_SYNTH_INPUTS     := $(TOP_SCRIPTS)/top_synth.tcl $(TOP_SETTINGS) $(TOP_BUILD)/tools.txt
TOP_FLOORPLAN_INPUTS := $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_SCAN_INPUTS      := $(TOP_SCRIPTS)/top_scan_replace.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_PDN_INPUTS       := $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_GLOBAL_INPUTS    := $(TOP_SCRIPTS)/top_place_global.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_CHAIN_INPUTS     := $(TOP_SCRIPTS)/top_scan_stitch.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt
TOP_PLACE_INPUTS     := $(TOP_SCRIPTS)/top_place_detail.tcl $(TOP_LOAD) $(TOP_BUILD)/tools.txt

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

$(TOP_BUILD)/4_place.hash: $(TOP_BUILD)/4_2_chains.odb $(TOP_PLACE_INPUTS) top-inputs
	$(call top_digest,$< $(TOP_PLACE_INPUTS))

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
ifneq ($(TOP_PLACED_SLICE),)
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

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.hash
	$(call top_stage,$(TOP_RUN) STAGE_INPUT=$(TOP_BUILD)/4_2_chains.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_place_detail.tcl,$(TOP_BUILD)/4_place.log)
