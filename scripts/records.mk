# ----------------------------------------------------------------
# records.mk : run records written from the final layouts
# ----------------------------------------------------------------
RECORD_LABEL   ?= make signoff at $(shell git rev-parse --short HEAD)
RECORD_LEVELS  := imw_slice imw_top

.PHONY: records record-instances record-margins

records: record-instances record-margins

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

# Three smallest setup and hold margins per level
record-margins:
	@$(PYTHON) scripts/records/margins.py --signoff build/signoff --flat build/flat/timing \
	  --out runs/margins.txt --label "$(RECORD_LABEL)"
