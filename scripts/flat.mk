# ----------------------------------------------------------------
# flat.mk : flat timing, clock trees, hold cells and floorplan figures
# ----------------------------------------------------------------
STA             ?= sta
OPENROAD        ?= openroad
FLAT_BUILD      ?= build/flat

# Timing sessions at once, and threads in each
FLAT_JOBS       ?= 1
FLAT_THREADS    ?= 2
FLAT_OPENROAD    = $(OPENROAD) -no_init -no_splash -exit
FLAT_QUIET       = 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license'; exit $${PIPESTATUS[0]}

.PHONY: flat-checks flat-checks-bad flat-timing flat-timing-bad typical-hold typical-hold-bad clock-trees \
        clock-trees-bad hold-share hold-share-bad floorplan-figures floorplan-figures-bad flat-export

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------
# By default the netlists and the parasitics of each corner are those that sign-off writes from the final
# databases. FLAT_SOURCE=flow takes the flows' own 6_final.v and 6_final.spef, one extraction for all corners.
FLAT_SOURCE     ?= signoff
FLAT_SIGNOFF    ?= build/signoff
FLAT_CORNERS    := slow typ fast
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_typ  := typ_1p20V_25C
FLAT_CORNER_fast := fast_1p32V_m40C

ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST   ?= build/imw_top/6_final.v
FLAT_SLICE_NETLIST ?= build/imw_slice/6_final.v
$(foreach c,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(c) ?= build/imw_top/6_final.spef))
$(foreach c,$(FLAT_CORNERS),$(eval FLAT_SLICE_SPEF_$(c) ?= build/imw_slice/6_final.spef))
else
FLAT_TOP_NETLIST   ?= $(FLAT_SIGNOFF)/imw_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/imw_slice/layout/final.v
$(foreach c,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(c) ?= $(FLAT_SIGNOFF)/imw_top/parasitics/$(FLAT_CORNER_$(c)).spef))
$(foreach c,$(FLAT_CORNERS),$(eval FLAT_SLICE_SPEF_$(c) ?= $(FLAT_SIGNOFF)/imw_slice/parasitics/$(FLAT_CORNER_$(c)).spef))
endif

# The top alone is timed on the slice's Liberty, as sign-off times it.
FLAT_SLICE_LIB_slow ?= build/imw_top/slice/imw_slice_slow.lib
FLAT_SLICE_LIB_typ  ?= build/imw_top/slice/imw_slice_typical.lib
FLAT_SLICE_LIB_fast ?= build/imw_top/slice/imw_slice_fast.lib

FLAT_SLICE_DB       ?= build/imw_slice/6_final.odb
FLAT_SLICE_START_DB ?= build/imw_slice/2_scan.odb
FLAT_SLICE_TIES_DB  ?= build/imw_slice/4_3_ties.odb
FLAT_TOP_DB         ?= build/imw_top/6_final.odb

FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
              $(foreach c,$(FLAT_CORNERS),FLAT_TOP_SPEF_$(c)=$(FLAT_TOP_SPEF_$(c)) \
                FLAT_SLICE_SPEF_$(c)=$(FLAT_SLICE_SPEF_$(c)) FLAT_SLICE_LIB_$(c)=$(FLAT_SLICE_LIB_$(c))) \
              FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) STA=$(STA)
FLAT_SESSIONS = $(FLAT_INPUTS) bash scripts/flat/sessions.sh

# ----------------------------------------------------------------
# All checks, each run even when another misses
# ----------------------------------------------------------------
FLAT_CHECKS     := flat-timing typical-hold clock-trees hold-share floorplan-figures

flat-checks:
	@failed=""; for check in $(FLAT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "FLAT CHECKS PASSED: $(FLAT_CHECKS)"

flat-checks-bad:
	@failed=""; for check in $(FLAT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-bad || failed="$$failed $$check-bad"; \
	done; \
	if [ -n "$$failed" ]; then echo "BAD CASES NOT CAUGHT:$$failed"; exit 1; fi; \
	echo "BAD CASES CAUGHT: $(FLAT_CHECKS)"

# ----------------------------------------------------------------
# Flat timing, slow and fast, with the slice crossings
# ----------------------------------------------------------------
flat-timing:
	@$(FLAT_SESSIONS) $(FLAT_BUILD)/timing flat:func:slow flat:func:fast flat:shift:slow flat:shift:fast \
	  flat:capture:slow flat:capture:fast

# Slice 0's grant one period late, and in capture slice 0's clk_core tree 2 ns late: the check must miss on
# slice 0's grant each time, and not fail to run.
flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)
	@FLAT_CASE=tests/cases/flat_grant_detour.tcl $(FLAT_SESSIONS) $(FLAT_BUILD)/timing_bad flat:func:slow \
	  > $(FLAT_BUILD)/timing_bad.txt 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/timing_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -Eq '^func +slow +grant +u_slice0 +u_slice1 +-[0-9.]+ .* MISS$$' \
	  $(FLAT_BUILD)/timing_bad.txt; then \
	  echo "flat timing did not miss slice 0's grant with tests/cases/flat_grant_detour.tcl"; exit 1; \
	fi; echo "flat timing missed slice 0's grant with tests/cases/flat_grant_detour.tcl, as it must"
	@FLAT_CASE=tests/cases/capture_core_tree_late.tcl $(FLAT_SESSIONS) $(FLAT_BUILD)/capture_bad flat:capture:fast \
	  > $(FLAT_BUILD)/capture_bad.txt 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/capture_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -Eq '^capture +fast +grant +u_slice0 +u_slice1 +[-0-9.]+ +-[0-9.]+ .* MISS$$' \
	  $(FLAT_BUILD)/capture_bad.txt; then \
	  echo "capture timing did not miss slice 0's grant with tests/cases/capture_core_tree_late.tcl"; exit 1; \
	fi; echo "capture timing missed slice 0's grant with tests/cases/capture_core_tree_late.tcl, as it must"

# ----------------------------------------------------------------
# Flat hold gate of the top build
# ----------------------------------------------------------------
# Shift and capture hold at the fast corner across the hierarchy, on the flows' final netlists and each
# level's hand-off parasitics of the fast corner, which take sign-off's minimum-RC scale. make signoff runs it
# right after the top's build, ahead of sign-off, and fails on a miss.
FLAT_GATE_TOP_SPEF   ?= build/handoff/imw_top/spef/imw_top_fast.spef
FLAT_GATE_SLICE_SPEF ?= build/handoff/imw_slice/spef/imw_slice_fast.spef
FLAT_GATE = FLAT_TOP_NETLIST=build/imw_top/6_final.v FLAT_SLICE_NETLIST=build/imw_slice/6_final.v \
            FLAT_TOP_SPEF_fast=$(FLAT_GATE_TOP_SPEF) FLAT_SLICE_SPEF_fast=$(FLAT_GATE_SLICE_SPEF) \
            FLAT_SLICE_LIB_fast=$(FLAT_SLICE_LIB_fast) FLAT_JOBS=2 FLAT_THREADS=$(FLAT_THREADS) STA=$(STA)

.PHONY: top-flat-hold
top-flat-hold: $(FLAT_GATE_TOP_SPEF) $(FLAT_GATE_SLICE_SPEF)
	@$(FLAT_GATE) bash scripts/flat/sessions.sh $(FLAT_BUILD)/gate flat:shift:fast flat:capture:fast

# ----------------------------------------------------------------
# Typical corner, each level alone and flat
# ----------------------------------------------------------------
typical-hold:
	@$(FLAT_SESSIONS) $(FLAT_BUILD)/typical imw_slice:func:typ imw_slice:shift:typ imw_slice:capture:typ \
	  imw_top:func:typ imw_top:shift:typ imw_top:capture:typ flat:func:typ flat:shift:typ flat:capture:typ

# A 1 ns hold margin on the slice alone, and in capture the slice's clk_core tree 2 ns late: the check must
# miss on hold each time, and not fail to run.
typical-hold-bad:
	@mkdir -p $(FLAT_BUILD)
	@FLAT_CASE=tests/cases/hold_margin_1ns.tcl $(FLAT_SESSIONS) $(FLAT_BUILD)/typical_bad imw_slice:func:typ \
	  > $(FLAT_BUILD)/typical_bad.txt 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/typical_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -Eq '^imw_slice +func +typ +[-0-9.]+ +[-0-9.]+ +-[0-9.]+ .* MISS$$' \
	  $(FLAT_BUILD)/typical_bad.txt; then \
	  echo "typical hold did not miss with tests/cases/hold_margin_1ns.tcl"; exit 1; \
	fi; echo "typical hold missed with tests/cases/hold_margin_1ns.tcl, as it must"
	@FLAT_CASE=tests/cases/capture_core_tree_late.tcl $(FLAT_SESSIONS) $(FLAT_BUILD)/capture_typical_bad \
	  imw_slice:capture:typ > $(FLAT_BUILD)/capture_typical_bad.txt 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/capture_typical_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -Eq '^imw_slice +capture +typ +[-0-9.]+ +[-0-9.]+ +-[0-9.]+ .* MISS$$' \
	  $(FLAT_BUILD)/capture_typical_bad.txt; then \
	  echo "capture hold did not miss with tests/cases/capture_core_tree_late.tcl"; exit 1; \
	fi; echo "capture hold missed with tests/cases/capture_core_tree_late.tcl, as it must"

# ----------------------------------------------------------------
# Clock trees on the flat design, slow corner
# ----------------------------------------------------------------
FLAT_CLOCK = $(FLAT_INPUTS) FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/imw_top_func.sdc \
             FLAT_SLICE_SDC=constraints/imw_slice_func.sdc \
             FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_slow) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_slow) \
             $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat/clock_tree.tcl

clock-trees:
	@mkdir -p $(FLAT_BUILD)
	@$(FLAT_CLOCK) > $(FLAT_BUILD)/clock_trees.log 2>&1; status=$$?; \
	grep -v '^Warning\|^slice exception' $(FLAT_BUILD)/clock_trees.log; exit $$status

# Slice 0's tree three times slower, and calendar 0's clock late: the check must miss on insertion and spread,
# then on calendar 0's lead, and not fail to run.
clock-trees-bad:
	@mkdir -p $(FLAT_BUILD)
	@FLAT_CASE=tests/cases/clock_slow_slice0.tcl $(FLAT_CLOCK) > $(FLAT_BUILD)/clock_trees_bad.log 2>&1; \
	status=$$?; grep -v '^Warning\|^slice exception' $(FLAT_BUILD)/clock_trees_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^clk_core insertion .* MISS$$' $(FLAT_BUILD)/clock_trees_bad.log \
	  || ! grep -q '^clk_core spread .* MISS$$' $(FLAT_BUILD)/clock_trees_bad.log; then \
	  echo "clock trees did not miss insertion and spread with tests/cases/clock_slow_slice0.tcl"; exit 1; \
	fi; echo "clock trees missed insertion and spread with tests/cases/clock_slow_slice0.tcl, as they must"
	@FLAT_CASE=tests/cases/calendar_clock_late.tcl $(FLAT_CLOCK) > $(FLAT_BUILD)/clock_lead_bad.log 2>&1; \
	status=$$?; grep -v '^Warning\|^slice exception' $(FLAT_BUILD)/clock_lead_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^u_calendar.u_calendar0.u_macro/A_CLK .* MISS$$' \
	  $(FLAT_BUILD)/clock_lead_bad.log; then \
	  echo "clock trees did not miss calendar 0's lead with tests/cases/calendar_clock_late.tcl"; exit 1; \
	fi; echo "clock trees missed calendar 0's lead with tests/cases/calendar_clock_late.tcl, as they must"

# ----------------------------------------------------------------
# Hold buffers and delay cells per level
# ----------------------------------------------------------------
FLAT_HOLD = $(FLAT_OPENROAD) scripts/flat/hold_cells.tcl $(FLAT_QUIET)

hold-share:
	@status=0; \
	(HOLD_LEVEL=imw_slice HOLD_DESIGN=$(FLAT_SLICE_DB) $(FLAT_HOLD)) || status=$$(( $$? > status ? $$? : status )); \
	(HOLD_LEVEL=imw_top HOLD_DESIGN=$(FLAT_TOP_DB) $(FLAT_HOLD)) || status=$$(( $$? > status ? $$? : status )); \
	exit $$status

hold-share-bad:
	@(HOLD_LEVEL=hold_heavy HOLD_DESIGN=tests/cases/hold_heavy.def $(FLAT_HOLD)); status=$$?; \
	if [ $$status -ne 1 ]; then echo "hold share did not miss with tests/cases/hold_heavy.def"; exit 1; fi; \
	echo "hold share missed with tests/cases/hold_heavy.def, as it must"

# ----------------------------------------------------------------
# Slice utilization and channel widths
# ----------------------------------------------------------------
floorplan-figures:
	@status=0; \
	(UTIL_STAGE=start UTIL_DESIGN=$(FLAT_SLICE_START_DB) UTIL_TIES_DESIGN=$(FLAT_SLICE_TIES_DB) $(FLAT_OPENROAD) scripts/flat/slice_utilization.tcl \
	  $(FLAT_QUIET)) || status=$$(( $$? > status ? $$? : status )); \
	(UTIL_STAGE=final UTIL_DESIGN=$(FLAT_SLICE_DB) $(FLAT_OPENROAD) scripts/flat/slice_utilization.tcl \
	  $(FLAT_QUIET)) || status=$$(( $$? > status ? $$? : status )); \
	(CHANNEL_DESIGN=$(FLAT_TOP_DB) $(FLAT_OPENROAD) scripts/flat/channels.tcl \
	  $(FLAT_QUIET)) || status=$$(( $$? > status ? $$? : status )); \
	exit $$status

floorplan-figures-bad:
	@(UTIL_STAGE=start UTIL_DESIGN=tests/cases/slice_crowded.def $(FLAT_OPENROAD) scripts/flat/slice_utilization.tcl \
	  $(FLAT_QUIET)); status=$$?; \
	if [ $$status -ne 1 ]; then echo "utilization did not miss with tests/cases/slice_crowded.def"; exit 1; fi; \
	(CHANNEL_DESIGN=tests/cases/top_wide_channel.def CHANNEL_LEF=tests/cases/slice_outline.lef \
	  $(FLAT_OPENROAD) scripts/flat/channels.tcl $(FLAT_QUIET)); status=$$?; \
	if [ $$status -ne 1 ]; then echo "channels did not miss with tests/cases/top_wide_channel.def"; exit 1; fi; \
	echo "utilization and channels missed with their cases, as they must"

# ----------------------------------------------------------------
# Netlist and parasitics of any database, for a run before sign-off's
# ----------------------------------------------------------------
# make flat-export FLAT_EXPORT_DB=build/imw_top/4_place.odb FLAT_EXPORT_DIR=build/flat/imw_top_place
# writes final.v and parasitics.spef, extracted if routed and estimated from placement if not.
flat-export:
	@mkdir -p $(FLAT_EXPORT_DIR)
	EXPORT_DB=$(FLAT_EXPORT_DB) EXPORT_NETLIST=$(FLAT_EXPORT_DIR)/final.v EXPORT_SPEF=$(FLAT_EXPORT_DIR)/parasitics.spef \
	  FLAT_THREADS=$(FLAT_THREADS) $(FLAT_OPENROAD) scripts/flat/export_level.tcl > $(FLAT_EXPORT_DIR)/export.log 2>&1 \
	  || (tail -20 $(FLAT_EXPORT_DIR)/export.log; exit 1)
	@tail -1 $(FLAT_EXPORT_DIR)/export.log
