#!/bin/bash
# ----------------------------------------------------------------
# ci.sh : checks run on every landing
# ----------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL, which exit 0.
step "top: lock, design, bench, coverage, mutants" \
  signoff run signoff/imw_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step "slice: lock, design, bench" \
  signoff run signoff/imw_slice.toml --only lock,design,bench --out build/signoff/ci_slice
step "slice: flow to legal placement" make slice-place
step "slice: early sign-off on the placed database" \
  signoff run signoff/imw_slice.toml --early build/imw_slice/4_place.odb
step "slice: constraints cover every endpoint" make slice-constraints
step "slice: constraint check fails on a bad input" make slice-constraints-bad
step "slice: floorplan and scan targets" make slice-check
step "slice: floorplan check fails on a bad input" make slice-check-bad
step "slice: scan shift through every chain" make scan-shift-slice
step "slice: scan shift check fails on a broken chain" make scan-shift-slice-bad
step "top: four-state reset simulation" make xcheck
step "top: four-state check fails on an unreset output" make xcheck-bad
step "top: testbench from all-ones and random starts" make bench-starts
step "top: starts check fails on a full flag without its reset" make bench-starts-bad
step "top: register counter unit testbench" make counter-unit
step "top: counter unit testbench fails on a wrapping counter" make counter-unit-bad
step "antennas: strict check fails on a diode that only Metal3 joins" make antenna-bad
step "top: power source comparison fails on another outline" make top-power-check-bad
step "top: synthesis" make top-synth
step "top: early sign-off on the synthesized netlist" \
  signoff run signoff/imw_top.toml --early build/imw_top/1_synth.v
step "top: supply check fails on rows at the die's edges" \
  make top-check-supply-bad TOP_SLICE_SOURCE=placed SLICE_DB=build/imw_slice/4_place.odb

summary
