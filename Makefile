# ----------------------------------------------------------------
# Makefile : Jonesboro-IMW build, test and sign-off
# ----------------------------------------------------------------
SHELL   := /bin/bash
SIGNOFF ?= signoff

.PHONY: all ci bench signoff model clean

all: slice-place top-place

include flow/Makefile.slice
include flow/top.mk
-include model/murphi/model.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/records.mk
include scripts/handoff.mk

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------
# Every level to GDS, sign-off and the project's own checks (hours)
# ----------------------------------------------------------------
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------
# Testbench through sign-off, both levels
# ----------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/imw_top.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*

# ----------------------------------------------------------------
# Layout pictures for runs/, coloured by unit
# ----------------------------------------------------------------
PICTURE_WIDTH ?= 900

.PHONY: pictures
pictures:
	@for level in $(PICTURE_LEVELS); do \
	  name=$${level%%:*}; stage=$${level##*:}; \
	  PICTURE_DB=build/$$name/$$stage.odb PICTURE_BOXES=build/$$name/$$stage.boxes \
	    openroad -no_init -no_splash -exit scripts/picture/write_boxes.tcl > build/$$name/$$stage.boxes.log 2>&1 || exit 1; \
	  $(PYTHON_EXE) scripts/picture/layout_picture.py build/$$name/$$stage.boxes runs/$${name}_$$stage.png $(PICTURE_WIDTH) || exit 1; \
	done

PICTURE_LEVELS ?= imw_slice:4_place imw_top:4_place
