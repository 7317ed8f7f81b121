# ----------------------------------------------------------------
# records.mk : run records written from the final layouts
# ----------------------------------------------------------------
RECORD_LABEL   ?= make signoff at $(shell git rev-parse --short HEAD)
RECORD_LEVELS  := imw_slice imw_top

.PHONY: records record-instances record-hold-causes record-margins record-power record-power-bad

records: record-instances record-hold-causes record-margins record-power record-power-bad

# Placed instances by kind, each level
record-instances:
	@set -o pipefail; { echo "Placed instances by kind, $(RECORD_LABEL)"; \
	  echo "Written by scripts/records/instance_kinds.tcl from each level's 6_final.odb."; \
	  for level in $(RECORD_LEVELS); do \
	    echo; echo "$$level"; \
	    KINDS_DB=build/$$level/6_final.odb $(OPENROAD) -no_init -no_splash -exit \
	      scripts/records/instance_kinds.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license' \
	      || exit 1; \
	  done; } > runs/instance_kinds.txt.new && mv runs/instance_kinds.txt.new runs/instance_kinds.txt \
	  && cat runs/instance_kinds.txt

# Hold cells by the path that each one pads, each level
record-hold-causes:
	@set -o pipefail; { echo "Hold cells by cause, $(RECORD_LABEL)"; \
	  echo "Written by scripts/records/hold_causes.tcl from each level's 6_final.odb."; \
	  echo "A register is named by the clock port that its clock pin hangs from, and an ending register by its pin."; \
	  for level in $(RECORD_LEVELS); do \
	    echo; echo "$$level"; \
	    CAUSES_DETAIL=1 CAUSES_DB=build/$$level/6_final.odb $(OPENROAD) -no_init -no_splash -exit \
	      scripts/records/hold_causes.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license' \
	      || exit 1; \
	  done; } > runs/hold_causes.txt.new && mv runs/hold_causes.txt.new runs/hold_causes.txt \
	  && cat runs/hold_causes.txt

# Three smallest setup and hold margins per level
record-margins:
	@$(PYTHON) scripts/records/margins.py --signoff build/signoff --flat build/flat/timing \
	  --out runs/margins.txt --label "$(RECORD_LABEL)"

# Sign-off power by kind, each level; the kinds must add up to the sign-off total
RECORD_SIGNOFF ?= build/signoff

record-power:
	@set -o pipefail; { echo "Sign-off power by kind, $(RECORD_LABEL)"; \
	  echo "Written by scripts/records/power_kinds.py from each level's sign-off power/instances.tsv and report.json."; \
	  for level in $(RECORD_LEVELS); do \
	    echo; $(PYTHON) scripts/records/power_kinds.py --level $$level \
	      --instances $(RECORD_SIGNOFF)/$$level/power/instances.tsv --report $(RECORD_SIGNOFF)/$$level/report.json \
	      --slice-report $(RECORD_SIGNOFF)/imw_slice/report.json || exit 1; \
	  done; } > runs/power_kinds.txt.new && mv runs/power_kinds.txt.new runs/power_kinds.txt \
	  && cat runs/power_kinds.txt

# The slice's instances against the top's total must not add up.
record-power-bad:
	@if $(PYTHON) scripts/records/power_kinds.py --level imw_top --instances $(RECORD_SIGNOFF)/imw_slice/power/instances.tsv \
	  --report $(RECORD_SIGNOFF)/imw_top/report.json > /dev/null 2>&1; then \
	  echo "power_kinds.py added the slice's instances up to the top's total"; exit 1; \
	fi; echo "power_kinds.py refused the slice's instances against the top's total, as it must"
