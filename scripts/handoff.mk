# ----------------------------------------------------------------
# handoff.mk : hand-off package of each level
# ----------------------------------------------------------------
HANDOFF_DIR      ?= build/handoff
HANDOFF_SIGNOFF  ?= build/signoff
HANDOFF_FLAT     ?= build/flat
HANDOFF_BAD      ?= build/handoff_bad
HANDOFF_SLICE    := $(HANDOFF_DIR)/imw_slice
HANDOFF_TOP      := $(HANDOFF_DIR)/imw_top
HANDOFF_OPENROAD  = $(OPENROAD) -no_init -no_splash -exit
HANDOFF_COPY      = @mkdir -p $(@D) && cp $< $@
# write_timing_model leaves the semicolon off the cell's area line, which stricter Liberty readers refuse
HANDOFF_LIB_COPY  = @mkdir -p $(@D) && sed -E 's/^( *area : [0-9.]+) *$$/\1;/' $< > $@

HANDOFF_MODES           := func shift capture
HANDOFF_SIGNOFF_MODES   := func shift
HANDOFF_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff handoff-slice handoff-top handoff-check-bad handoff-load-bad

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------
HANDOFF_SLICE_GDS     := $(HANDOFF_SLICE)/gds/imw_slice.gds
HANDOFF_SLICE_LEF     := $(HANDOFF_SLICE)/lef/imw_slice.lef
HANDOFF_SLICE_LIB     := $(foreach corner,slow typ fast,$(HANDOFF_SLICE)/lib/imw_slice_$(corner).lib)
HANDOFF_SLICE_NETLIST := $(HANDOFF_SLICE)/netlist/imw_slice.v
HANDOFF_SLICE_SPEF    := $(foreach corner,slow typ fast,$(HANDOFF_SLICE)/spef/imw_slice_$(corner).spef)
HANDOFF_SLICE_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/sdc/imw_slice_$(mode).sdc)
HANDOFF_SLICE_HOLD    := $(foreach mode,$(HANDOFF_SIGNOFF_MODES),$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS), \
                           $(HANDOFF_SLICE)/hold/signoff/$(mode)/$(corner).rpt))
HANDOFF_SLICE_FLAT    := $(foreach mode,$(HANDOFF_MODES),$(foreach type,log rows, \
                           $(HANDOFF_SLICE)/hold/flat/typical/imw_slice-$(mode)-typ.$(type)))

HANDOFF_TOP_GDS       := $(HANDOFF_TOP)/gds/imw_top.gds
HANDOFF_TOP_LEF       := $(HANDOFF_TOP)/lef/imw_top.lef
HANDOFF_TOP_LIB       := $(foreach corner,slow typical fast,$(HANDOFF_TOP)/lib/imw_top_$(corner).lib)
HANDOFF_TOP_NETLIST   := $(HANDOFF_TOP)/netlist/imw_top.v
HANDOFF_TOP_SPEF      := $(foreach corner,slow typical fast,$(HANDOFF_TOP)/spef/imw_top_$(corner).spef)
HANDOFF_TOP_SDC       := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/sdc/imw_top_$(mode).sdc)
HANDOFF_TOP_HOLD      := $(foreach mode,$(HANDOFF_SIGNOFF_MODES),$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS), \
                           $(HANDOFF_TOP)/hold/signoff/$(mode)/$(corner).rpt))
HANDOFF_TOP_FLAT      := $(foreach mode,$(HANDOFF_MODES),$(foreach type,log rows, \
                           $(HANDOFF_TOP)/hold/flat/typical/imw_top-$(mode)-typ.$(type) \
                           $(HANDOFF_TOP)/hold/flat/typical/flat-$(mode)-typ.$(type) \
                           $(foreach corner,slow fast,$(HANDOFF_TOP)/hold/flat/timing/flat-$(mode)-$(corner).$(type))))
HANDOFF_TOP_LOAD      := $(HANDOFF_TOP)/load/load_test.log

HANDOFF_KINDS         := GDS LEF LIB NETLIST SPEF SDC HOLD FLAT
HANDOFF_KIND_GDS      := gds
HANDOFF_KIND_LEF      := lef
HANDOFF_KIND_LIB      := lib
HANDOFF_KIND_NETLIST  := netlist
HANDOFF_KIND_SPEF     := spef
HANDOFF_KIND_SDC      := sdc
HANDOFF_KIND_HOLD     := hold-signoff
HANDOFF_KIND_FLAT     := hold-flat
HANDOFF_SLICE_FILES   := $(foreach kind,$(HANDOFF_KINDS),$(HANDOFF_SLICE_$(kind)))
HANDOFF_TOP_FILES     := $(foreach kind,$(HANDOFF_KINDS),$(HANDOFF_TOP_$(kind))) $(HANDOFF_TOP_LOAD)
HANDOFF_SLICE_EXPECT  := $(foreach kind,$(HANDOFF_KINDS),$(HANDOFF_KIND_$(kind))=$(words $(HANDOFF_SLICE_$(kind))))
HANDOFF_TOP_EXPECT    := $(foreach kind,$(HANDOFF_KINDS),$(HANDOFF_KIND_$(kind))=$(words $(HANDOFF_TOP_$(kind)))) \
                         load-test=$(words $(HANDOFF_TOP_LOAD))

# ----------------------------------------------------------------
# Manifest and completeness
# ----------------------------------------------------------------
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff/manifest.py --commit $$(git rev-parse HEAD) \
                   --dirty "$$(git status --porcelain --untracked-files=no -- . ':!runs')" \
                   --signoff $(HANDOFF_SIGNOFF) --flat $(HANDOFF_FLAT)
HANDOFF_CHECK    = $(PYTHON) scripts/handoff/check_package.py

handoff-slice: $(HANDOFF_SLICE_FILES)
	$(HANDOFF_MANIFEST) --level imw_slice --folder $(HANDOFF_SLICE)
	$(HANDOFF_CHECK) --folder $(HANDOFF_SLICE) --expect $(HANDOFF_SLICE_EXPECT)

handoff-top: $(HANDOFF_TOP_FILES)
	$(HANDOFF_MANIFEST) --level imw_top --folder $(HANDOFF_TOP)
	$(HANDOFF_CHECK) --folder $(HANDOFF_TOP) --expect $(HANDOFF_TOP_EXPECT)

# ----------------------------------------------------------------
# Layout, views, netlist and constraints
# ----------------------------------------------------------------
$(HANDOFF_SLICE_GDS): $(SLICE_BUILD)/6_final.gds
	$(HANDOFF_COPY)
$(HANDOFF_SLICE_LEF): $(SLICE_BUILD)/imw_slice.lef
	$(HANDOFF_COPY)
$(HANDOFF_SLICE)/lib/%.lib: $(SLICE_BUILD)/%.lib
	$(HANDOFF_LIB_COPY)
$(HANDOFF_SLICE_NETLIST): $(SLICE_BUILD)/6_final.v
	$(HANDOFF_COPY)
$(HANDOFF_SLICE)/sdc/%.sdc: constraints/%.sdc
	$(HANDOFF_COPY)

$(HANDOFF_TOP_GDS): $(TOP_BUILD)/6_final.gds
	$(HANDOFF_COPY)
$(HANDOFF_TOP_LEF): $(TOP_BUILD)/imw_top.lef
	$(HANDOFF_COPY)
$(HANDOFF_TOP)/lib/%.lib: $(TOP_BUILD)/%.lib
	$(HANDOFF_LIB_COPY)
$(HANDOFF_TOP_NETLIST): $(TOP_BUILD)/6_final.v
	$(HANDOFF_COPY)
$(HANDOFF_TOP)/sdc/%.sdc: constraints/%.sdc
	$(HANDOFF_COPY)

# ----------------------------------------------------------------
# Parasitics, one OpenROAD session a corner
# ----------------------------------------------------------------
# make -j3 handoff runs the corners at once, one thread each.
HANDOFF_SPEF_SCRIPT := flow/scripts/handoff_spef.tcl

$(HANDOFF_SLICE)/spef/imw_slice_%.spef: $(SLICE_BUILD)/6_final.odb $(HANDOFF_SPEF_SCRIPT)
	@mkdir -p $(@D)
	@echo "$(@F): extracting"
	@HANDOFF_DB=$< HANDOFF_CORNER=$* HANDOFF_SPEF=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SPEF_SCRIPT) \
	  > $(SLICE_BUILD)/handoff_spef_$*.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/handoff_spef_$*.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/spef/imw_top_%.spef: $(TOP_BUILD)/6_final.odb $(HANDOFF_SPEF_SCRIPT)
	@mkdir -p $(@D)
	@echo "$(@F): extracting"
	@HANDOFF_DB=$< HANDOFF_CORNER=$* HANDOFF_SPEF=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SPEF_SCRIPT) \
	  > $(TOP_BUILD)/handoff_spef_$*.log 2>&1 || { tail -n 20 $(TOP_BUILD)/handoff_spef_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Hold reports
# ----------------------------------------------------------------
# Sign-off empties its folder at every run, so the package takes the reports from the last one.
$(HANDOFF_SLICE)/hold/signoff/%.rpt: $(HANDOFF_SIGNOFF)/imw_slice/timing/%/hold.rpt
	$(HANDOFF_COPY)
$(HANDOFF_SLICE)/hold/flat/%: $(HANDOFF_FLAT)/%
	$(HANDOFF_COPY)

$(HANDOFF_TOP)/hold/signoff/%.rpt: $(HANDOFF_SIGNOFF)/imw_top/timing/%/hold.rpt
	$(HANDOFF_COPY)
$(HANDOFF_TOP)/hold/flat/%: $(HANDOFF_FLAT)/%
	$(HANDOFF_COPY)

# ----------------------------------------------------------------
# Integrator's load test
# ----------------------------------------------------------------
# $(call handoff_load,DESIGN,LEF,LIBERTY,LOG): read the views in a fresh session, then count its warnings
define handoff_load
	@mkdir -p $(dir $(4))
	@LOAD_DESIGN=$(1) LOAD_LEF=$(2) LOAD_LIB=$(3) $(HANDOFF_OPENROAD) scripts/handoff/load_test.tcl > $(4).new 2>&1; \
	status=$$?; \
	echo "load: $$(grep -ciE '^\[?warning' $(4).new) warnings in this session" >> $(4).new; \
	grep '^load:' $(4).new; \
	if [ $$status -ne 0 ]; then echo "load test of $(2) and $(3) failed, see $(4).new"; exit 1; fi; \
	mv $(4).new $(4)
endef

$(HANDOFF_TOP_LOAD): $(HANDOFF_TOP_LEF) $(HANDOFF_TOP)/lib/imw_top_slow.lib scripts/handoff/load_test.tcl
	$(call handoff_load,imw_top,$(HANDOFF_TOP_LEF),$(HANDOFF_TOP)/lib/imw_top_slow.lib,$@)

# ----------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------
# The check must fail on a listed file removed, on a file removed before the manifest is written, and on an
# empty file. Each case is a linked copy of the slice's package.
HANDOFF_BAD_SLICE := $(HANDOFF_BAD)/imw_slice

handoff-check-bad: handoff-slice
	@for case in removed unlisted empty; do \
	  rm -rf $(HANDOFF_BAD_SLICE) && mkdir -p $(HANDOFF_BAD) && cp -al $(HANDOFF_SLICE) $(HANDOFF_BAD_SLICE) || exit 2; \
	  case $$case in \
	    removed)  rm $(HANDOFF_BAD_SLICE)/spef/imw_slice_fast.spef; expect='missing: spef/imw_slice_fast.spef';; \
	    unlisted) rm $(HANDOFF_BAD_SLICE)/spef/imw_slice_fast.spef; expect='count: 2 spef files, expected 3'; \
	              $(HANDOFF_MANIFEST) --level imw_slice --folder $(HANDOFF_BAD_SLICE) > /dev/null || exit 2;; \
	    empty)    rm $(HANDOFF_BAD_SLICE)/hold/signoff/shift/fast_1p32V_m40C.rpt; \
	              touch $(HANDOFF_BAD_SLICE)/hold/signoff/shift/fast_1p32V_m40C.rpt; \
	              expect='empty: hold/signoff/shift/fast_1p32V_m40C.rpt'; \
	              $(HANDOFF_MANIFEST) --level imw_slice --folder $(HANDOFF_BAD_SLICE) > /dev/null || exit 2;; \
	  esac; \
	  $(HANDOFF_CHECK) --folder $(HANDOFF_BAD_SLICE) --expect $(HANDOFF_SLICE_EXPECT) > $(HANDOFF_BAD)/check_$$case.log; \
	  status=$$?; cat $(HANDOFF_BAD)/check_$$case.log; \
	  if [ $$status -ne 1 ] || ! grep -qF "check: FAIL $$expect" $(HANDOFF_BAD)/check_$$case.log; then \
	    echo "the package check did not fail with '$$expect' ($$case)"; exit 1; \
	  fi; \
	  echo "the package check failed with '$$expect' ($$case), as it must"; \
	done
	@rm -rf $(HANDOFF_BAD_SLICE)

# The load test must fail on the top's LEF without the pin rst_fab_n.
handoff-load-bad: $(HANDOFF_TOP_LEF) $(HANDOFF_TOP)/lib/imw_top_slow.lib
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^  PIN rst_fab_n$$/,/^  END rst_fab_n$$/d' $(HANDOFF_TOP_LEF) > $(HANDOFF_BAD)/imw_top_no_rst_fab_n.lef
	@if $(MAKE) --no-print-directory $(HANDOFF_BAD)/load_no_rst_fab_n.log; then \
	  echo "the load test passed $(HANDOFF_BAD)/imw_top_no_rst_fab_n.lef"; exit 1; \
	fi
	@grep -qF "load: FAIL pin rst_fab_n is in the Liberty and not in the LEF" $(HANDOFF_BAD)/load_no_rst_fab_n.log.new \
	  || { echo "the load test failed without naming rst_fab_n"; exit 1; }
	@echo "the load test failed on the LEF without rst_fab_n, as it must"

$(HANDOFF_BAD)/load_no_rst_fab_n.log: $(HANDOFF_BAD)/imw_top_no_rst_fab_n.lef
	$(call handoff_load,imw_top,$<,$(HANDOFF_TOP)/lib/imw_top_slow.lib,$@)
