# ----------------------------------------------------------------
# checks.mk : scan shift, four-state reset, bench starts, antennas and counter unit checks
# ----------------------------------------------------------------
PYTHON            ?= python3
OPENROAD          ?= openroad
IVERILOG          ?= iverilog
KIT_REF           ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS         ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_PRIMITIVES    ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_MACROS        ?= $(KIT_REF)/sg13g2_sram/verilog

.PHONY: scan-shift-slice scan-shift-slice-bad scan-shift-top xcheck xcheck-bad counter-unit counter-unit-bad \
        bench-starts bench-starts-bad antenna-slice antenna-top antenna-bad

# ----------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------
SCAN_BUILD        ?= build/scan_shift
SCAN_SLICE_DB     ?= build/imw_slice/4_place.odb
SCAN_SLICE_CHAINS ?= build/imw_slice/scan_chains.txt
SCAN_TOP_DB       ?= build/imw_top/4_place.odb
SCAN_TOP_CHAINS   ?= build/imw_top/scan_chains.txt
SCAN_SHIFT        := scripts/scan_shift/scan_shift.py
SCAN_KIT          := --cells $(KIT_CELLS) --primitives $(KIT_PRIMITIVES) --macros $(KIT_MACROS)

SCAN_SLICE_ARGS   := --netlist $(SCAN_BUILD)/imw_slice.v --top imw_slice \
                     --chains scan_in,scan_out,$(SCAN_SLICE_CHAINS),imw_slice \
                     --clocks clk_core,clk_rx \
                     --high rst_core_n,rst_rx_n,scan_en,test_mode $(SCAN_KIT)

SCAN_TOP_ARGS     := --netlist $(SCAN_BUILD)/imw_top.v --netlist $(SCAN_BUILD)/imw_slice.v --top imw_top \
                     --chains scan_in,scan_out,$(SCAN_TOP_CHAINS),imw_top \
                     $(foreach n,0 1 2 3,--chains slice$(n)_scan_in,slice$(n)_scan_out,$(SCAN_SLICE_CHAINS),imw_slice) \
                     --clocks clk_core,clk_rx0,clk_rx1,clk_rx2,clk_rx3,clk_fab,tck \
                     --high rst_core_n,rst_rx0_n,rst_rx1_n,rst_rx2_n,rst_rx3_n,rst_fab_n,trst_n,scan_en,test_mode \
                     $(SCAN_KIT)

$(SCAN_BUILD)/imw_slice.v: $(SCAN_SLICE_DB) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit scripts/scan_shift/write_netlist.tcl \
	  > $(SCAN_BUILD)/imw_slice_netlist.log 2>&1 || (tail -20 $(SCAN_BUILD)/imw_slice_netlist.log; rm -f $@; exit 1)

$(SCAN_BUILD)/imw_top.v: $(SCAN_TOP_DB) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit scripts/scan_shift/write_netlist.tcl \
	  > $(SCAN_BUILD)/imw_top_netlist.log 2>&1 || (tail -20 $(SCAN_BUILD)/imw_top_netlist.log; rm -f $@; exit 1)

scan-shift-slice: $(SCAN_BUILD)/imw_slice.v $(SCAN_SLICE_CHAINS)
	$(PYTHON) $(SCAN_SHIFT) $(SCAN_SLICE_ARGS) --out $(SCAN_BUILD)/imw_slice

# Both levels in one netlist: the top's own chains and the chains of all four slices
scan-shift-top: $(SCAN_BUILD)/imw_top.v $(SCAN_BUILD)/imw_slice.v $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS)
	$(PYTHON) $(SCAN_SHIFT) $(SCAN_TOP_ARGS) --out $(SCAN_BUILD)/imw_top

# The check must fail on chain 3 alone, with a mismatch (exit 1) and not an error (exit 2).
scan-shift-slice-bad: $(SCAN_BUILD)/imw_slice.v $(SCAN_SLICE_CHAINS)
	@$(PYTHON) $(SCAN_SHIFT) $(SCAN_SLICE_ARGS) --out $(SCAN_BUILD)/imw_slice_bad \
	  --break-case tests/cases/scan_shift_broken_link.txt > $(SCAN_BUILD)/imw_slice_bad.log 2>&1; \
	status=$$?; cat $(SCAN_BUILD)/imw_slice_bad.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c 'FAIL' $(SCAN_BUILD)/imw_slice_bad.log)" -ne 1 ] \
	  || ! grep -q '^scan_out\[3\] .* FAIL' $(SCAN_BUILD)/imw_slice_bad.log; then \
	  echo "scan shift did not fail on chain 3 alone with tests/cases/scan_shift_broken_link.txt"; exit 1; \
	fi

# ----------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------
XCHECK_BUILD      ?= build/xcheck
XCHECK_DESIGN     ?= designs/imw_top.json
XCHECK_RTL        := $(shell $(PYTHON) -c 'import glob, json; \
                       print(" ".join(f for p in json.load(open("$(XCHECK_DESIGN)"))["files"] for f in glob.glob(p)))')
XCHECK_MODELS     := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
                       RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_MACROS)/$(macro).v) \
                     $(KIT_CELLS) $(KIT_PRIMITIVES)
XCHECK_ARGS       := --design $(XCHECK_DESIGN) --testbench scripts/xcheck/xcheck_tb.sv --models $(XCHECK_MODELS)

xcheck: $(XCHECK_RTL) scripts/xcheck/xcheck_tb.sv scripts/xcheck/xcheck.py
	$(PYTHON) scripts/xcheck/xcheck.py $(XCHECK_ARGS) --out $(XCHECK_BUILD)/imw_top

# The check must fail on tdo_en alone, with a miss (exit 1) and not an error (exit 2).
xcheck-bad: $(XCHECK_RTL) scripts/xcheck/xcheck_tb.sv scripts/xcheck/xcheck.py tests/cases/xcheck_unreset_top.sv
	@$(PYTHON) scripts/xcheck/xcheck.py $(XCHECK_ARGS) --out $(XCHECK_BUILD)/unreset \
	  --case tests/cases/xcheck_unreset_top.sv --case-top xcheck_unreset_top > $(XCHECK_BUILD)/unreset.log 2>&1; \
	status=$$?; cat $(XCHECK_BUILD)/unreset.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c ' FAIL$$' $(XCHECK_BUILD)/unreset.log)" -ne 1 ] \
	  || ! grep -q '^xcheck: tdo_en .* FAIL$$' $(XCHECK_BUILD)/unreset.log; then \
	  echo "xcheck did not fail on tdo_en alone with tests/cases/xcheck_unreset_top.sv"; exit 1; \
	fi

# ----------------------------------------------------------------
# Testbench from all-ones and random starts
# ----------------------------------------------------------------
STARTS_BUILD      ?= build/starts
STARTS_MODELS     := $(foreach model,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
                       RM_IHPSG13_1P_256x16_c2_bm_bist sg13g2_slgcp_1,tb/models/$(model).sv)
STARTS_ARGS       := --design $(XCHECK_DESIGN) --models $(STARTS_MODELS)
STARTS_CASE       := tests/cases/class_queues_full_unreset.txt

bench-starts: $(XCHECK_RTL) scripts/starts/bench_starts.py
	$(PYTHON) scripts/starts/bench_starts.py $(STARTS_ARGS) --out $(STARTS_BUILD)/imw_top

# The check must fail on the class queues' full flag without its reset, with a miss (exit 1) and not an
# error (exit 2), and the workload run from all ones must be among the failures.
bench-starts-bad: $(XCHECK_RTL) scripts/starts/bench_starts.py $(STARTS_CASE)
	@mkdir -p $(STARTS_BUILD)
	@$(PYTHON) scripts/starts/bench_starts.py $(STARTS_ARGS) --out $(STARTS_BUILD)/full_unreset \
	  --case $(STARTS_CASE) --starts ones > $(STARTS_BUILD)/full_unreset.log 2>&1; \
	status=$$?; cat $(STARTS_BUILD)/full_unreset.log; \
	if [ $$status -ne 1 ] || ! grep -q '^bench_starts: ones +test=workload .* FAIL: ' $(STARTS_BUILD)/full_unreset.log; then \
	  echo "the starts check did not fail on $(STARTS_CASE)"; exit 1; \
	fi

# ----------------------------------------------------------------
# Antennas on the final GDS, a diode counted only from the metal that joins it
# ----------------------------------------------------------------
ANTENNA_BUILD     ?= build/antenna
ANTENNA_THREADS   ?= 4
ANTENNA_CASE      := tests/cases/antenna_case.py

antenna-slice: scripts/antenna/strict_antenna.py
	$(PYTHON) scripts/antenna/strict_antenna.py --gds build/imw_slice/6_final.gds --top imw_slice \
	  --out $(ANTENNA_BUILD)/imw_slice --threads $(ANTENNA_THREADS)

antenna-top: scripts/antenna/strict_antenna.py
	$(PYTHON) scripts/antenna/strict_antenna.py --gds build/imw_top/6_final.gds --top imw_top \
	  --out $(ANTENNA_BUILD)/imw_top --threads $(ANTENNA_THREADS)

# The check must fail on both gates of the case, with a miss (exit 1) and not an error (exit 2): the plain one
# from Metal1 and the one whose diode only Metal3 joins from Metal2.
antenna-bad: scripts/antenna/strict_antenna.py $(ANTENNA_CASE)
	@mkdir -p $(ANTENNA_BUILD)
	@klayout -b -r $(ANTENNA_CASE) -rd out=$(ANTENNA_BUILD)/case.gds > $(ANTENNA_BUILD)/case_gds.log 2>&1 \
	  || { cat $(ANTENNA_BUILD)/case_gds.log; echo "the antenna case was not written"; exit 1; }
	@$(PYTHON) scripts/antenna/strict_antenna.py --gds $(ANTENNA_BUILD)/case.gds --top antenna_case \
	  --out $(ANTENNA_BUILD)/case --threads 2 > $(ANTENNA_BUILD)/case.log 2>&1; \
	status=$$?; cat $(ANTENNA_BUILD)/case.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^antenna: gate at .* FAIL$$' $(ANTENNA_BUILD)/case.log)" -ne 2 ] \
	  || ! grep -q '^antenna: gate at ( *0.965, *0.500) .* from Ant.b_Metal1,.* FAIL$$' $(ANTENNA_BUILD)/case.log \
	  || ! grep -q '^antenna: gate at ( *0.965, *20.500) .* from Ant.b_Metal2,.* FAIL$$' $(ANTENNA_BUILD)/case.log; then \
	  echo "the antenna check did not fail on both gates of $(ANTENNA_CASE)"; exit 1; \
	fi

# ----------------------------------------------------------------
# Register counter unit testbench
# ----------------------------------------------------------------
COUNTER_BUILD     ?= build/unit
COUNTER_RTL       := rtl/top/imw_saturating_counter.sv
COUNTER_BAD       := tests/cases/imw_saturating_counter_wrap.sv
COUNTER_BENCH     := model/imw_model_pkg.sv tb/unit/imw_saturating_counter_tb.sv \
                     rtl/common/imw_clock_gate.sv tb/models/sg13g2_slgcp_1.sv

# $(1) build folder, $(2) counter source
define counter_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module imw_saturating_counter_tb -j 4 --Mdir $(1) -o Vcounter_tb \
	  $(COUNTER_BENCH) $(2) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

$(COUNTER_BUILD)/counter/Vcounter_tb: $(COUNTER_BENCH) $(COUNTER_RTL)
	$(call counter_build,$(COUNTER_BUILD)/counter,$(COUNTER_RTL))

$(COUNTER_BUILD)/counter_wrap/Vcounter_tb: $(COUNTER_BENCH) $(COUNTER_BAD)
	$(call counter_build,$(COUNTER_BUILD)/counter_wrap,$(COUNTER_BAD))

counter-unit: $(COUNTER_BUILD)/counter/Vcounter_tb
	@$< > $(COUNTER_BUILD)/counter.log 2>&1; status=$$?; \
	grep -E '^(PHASE|FAIL|UNIT)' $(COUNTER_BUILD)/counter.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(COUNTER_BUILD)/counter.log | tail -1)" != "UNIT PASS" ]; then \
	  echo "counter unit testbench failed (exit $$status), see $(COUNTER_BUILD)/counter.log"; exit 1; \
	fi

# The bench must fail on the wrapping counter in its saturation phase,
# while the phases below the limit still pass.
counter-unit-bad: $(COUNTER_BUILD)/counter_wrap/Vcounter_tb
	@$< > $(COUNTER_BUILD)/counter_wrap.log 2>&1; status=$$?; \
	grep -E '^(PHASE|FAIL|UNIT)' $(COUNTER_BUILD)/counter_wrap.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(COUNTER_BUILD)/counter_wrap.log | tail -1)" != "UNIT FAIL" ] \
	  || ! grep -q '^PHASE saturation FAIL' $(COUNTER_BUILD)/counter_wrap.log \
	  || ! grep -q '^PHASE counting PASS' $(COUNTER_BUILD)/counter_wrap.log \
	  || ! grep -q '^PHASE clear over event PASS' $(COUNTER_BUILD)/counter_wrap.log; then \
	  echo "counter unit testbench did not fail on saturation alone with $(COUNTER_BAD)"; exit 1; \
	fi

# ----------------------------------------------------------------
# A working build against a clean one
# ----------------------------------------------------------------
# Both folders must hold byte-identical final DEF and netlist at both levels.
.PHONY: same-build same-build-bad

SAME_FILES   := imw_slice/6_final.def imw_slice/6_final.v imw_top/6_final.def imw_top/6_final.v
SAME_BUILD   ?= build
SAME_OTHER   ?=

same-build:
	@[ -n "$(SAME_OTHER)" ] || { echo "same-build: set SAME_OTHER to the other build folder"; exit 1; }
	@status=0; for file in $(SAME_FILES); do \
	  if [ ! -s $(SAME_BUILD)/$$file ] || [ ! -s $(SAME_OTHER)/$$file ]; then \
	    echo "MISSING   $$file"; status=1; \
	  elif cmp -s $(SAME_BUILD)/$$file $(SAME_OTHER)/$$file; then \
	    echo "IDENTICAL $$file  $$(sha256sum < $(SAME_BUILD)/$$file | cut -c1-16)"; \
	  else \
	    echo "DIFFERENT $$file  $$(cmp $(SAME_BUILD)/$$file $(SAME_OTHER)/$$file | head -n 1)"; status=1; \
	  fi; \
	done; exit $$status

# The comparison must fail on a build whose final DEF was changed.
same-build-bad:
	@rm -rf build/same_bad && mkdir -p build/same_bad/imw_slice build/same_bad/imw_top
	@for file in $(SAME_FILES); do cp $(SAME_BUILD)/$$file build/same_bad/$$file; done
	@sed -i '0,/^DESIGN /s/^DESIGN .*/& \n/' build/same_bad/imw_top/6_final.def
	@if $(MAKE) --no-print-directory same-build SAME_OTHER=build/same_bad; then \
	  echo "same-build found no difference in a changed DEF"; exit 1; \
	fi; echo "same-build found the changed DEF, as it must"
