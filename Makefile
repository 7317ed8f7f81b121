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

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------
# Testbench through sign-off, both levels
# ----------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/imw_top.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*
