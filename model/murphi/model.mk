# ----------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/murphi
MODEL_CASES   := tests/cases/murphi/bad_variants.txt
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         := rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CC      := cc -O2 -mcx16

# Runs that must pass, as name:model:overrides. An override NAME=VALUE
# replaces the value of the constant NAME in a copy of the model.
MODEL_RUNS := \
	cell_protocol_two_slices:cell_protocol: \
	cell_protocol_one_slice:cell_protocol:SLICES=1,BUFFERS=2 \
	cell_protocol_realign:cell_protocol:SLICES=1,FABRIC_BUFFERS=2 \
	slot_pipeline:slot_pipeline:

# ----------------------------------------------------------------
# Build one variant and run it
# ----------------------------------------------------------------

# model_build NAME MODEL OVERRIDES writes, translates and compiles a copy.
# model_check NAME runs it, and its exit status is 0 with no error found,
# 1 with an error and 124 when the model does not finish in time.
MODEL_SHELL := \
	model_build() { \
	  cp $(MODEL_SOURCE)/$$2.m $(MODEL_BUILD)/$$1.m || return 1; \
	  for pair in $$(echo "$$3" | tr ',' ' '); do \
	    constant=$${pair%%=*}; \
	    value=$${pair\#*=}; \
	    grep -q "^  $$constant *: " $(MODEL_BUILD)/$$1.m || { echo "model: no constant $$constant in $$2"; return 1; }; \
	    sed -i "s/^\(  $$constant *: \)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$$1.m; \
	  done; \
	  $(RUMUR) --quiet $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$1.c $(MODEL_BUILD)/$$1.m || return 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$1 $(MODEL_BUILD)/$$1.c -lpthread || return 1; \
	}; \
	model_check() { \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$1 > $(MODEL_BUILD)/$$1.log 2>&1; \
	}

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

.PHONY: model model-pass model-cases

model: model-pass model-cases

model-pass:
	mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed"; exit 1; }
	@$(MODEL_SHELL); \
	for run in $(MODEL_RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  model=$$(echo $$run | cut -d: -f2); \
	  overrides=$$(echo $$run | cut -d: -f3); \
	  model_build $$name $$model "$$overrides" || exit 1; \
	  status=0; \
	  model_check $$name || status=$$?; \
	  if [ $$status = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name passed, $$(grep -E '[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' ')"; \
	  elif [ $$status = 124 ]; then \
	    echo "model: $$name did not finish in $(MODEL_TIMEOUT) s"; \
	    exit 1; \
	  else \
	    echo "model: $$name failed (status $$status), see $(MODEL_BUILD)/$$name.log"; \
	    grep -A2 "error trace for the error" $(MODEL_BUILD)/$$name.log; \
	    exit 1; \
	  fi; \
	done

# Each bad variant must stop with its own error, which shows that the
# property behind it is checked.
model-cases:
	mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed"; exit 1; }
	@test -s $(MODEL_CASES) || { echo "model: $(MODEL_CASES) is missing"; exit 1; }
	@$(MODEL_SHELL); \
	grep -v '^#' $(MODEL_CASES) | while read -r name model overrides expected; do \
	  [ -n "$$name" ] || continue; \
	  model_build $$name $$model "$$overrides" || exit 1; \
	  status=0; \
	  model_check $$name || status=$$?; \
	  if [ $$status = 1 ] && grep -A2 "error trace for the error" $(MODEL_BUILD)/$$name.log | grep -qF "$$expected"; then \
	    echo "model: $$name failed as expected, $$expected"; \
	  else \
	    echo "model: $$name did not fail with \"$$expected\" (status $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done
