#!/bin/bash
# ----------------------------------------------------------------
# signoff.sh : every level to GDS, sign-off and the own checks
# ----------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The slice first, because the top is assembled on its views and GDS. The slice's sign-off runs while the
# top is built. Both run at the release bars, where an open row fails too.
step "slice: RTL to GDS and views" make slice-all
mkdir -p build/signoff
signoff run signoff/imw_slice.toml --release --out build/signoff/imw_slice > build/signoff/imw_slice.log 2>&1 &
slice_signoff=$!
# The strict antenna check reads each GDS for the better part of an hour, so it runs beside the next steps.
make antenna-slice > build/antenna_slice.log 2>&1 &
slice_antenna=$!
step "top: RTL to GDS and hand-off views" make top-all
make antenna-top > build/antenna_top.log 2>&1 &
top_antenna=$!
step "top: flat hold in shift and capture, fast" make top-flat-hold
slice_verdict() {
  wait $slice_signoff
  local status=$?
  tail -n 40 build/signoff/imw_slice.log
  return $status
}
step "slice: sign-off" slice_verdict
antenna_verdict() {
  wait $1
  local status=$?
  tail -n 40 $2
  return $status
}
step "slice: antennas on the GDS, strict" antenna_verdict $slice_antenna build/antenna_slice.log
# A stale [power] block counts as a failure here, and is then rewritten from the layout for the top's run.
step "power sources in the top's configuration" make top-power-check
make top-power-sources
step "top: sign-off" signoff run signoff/imw_top.toml --release --out build/signoff/imw_top

step "top: antennas on the GDS, strict" antenna_verdict $top_antenna build/antenna_top.log

# Hold by level, mode and corner, for the record
step "hold reports" python3 scripts/records/hold_reports.py --out runs/hold_signoff.txt \
  --label "make signoff at $(git rev-parse --short HEAD)"

# The project's own checks on the same layouts
step "scan shift, slice" make scan-shift-slice
step "scan shift, whole design" make scan-shift-top
step "four-state reset simulation" make xcheck
step "testbench from all-ones and random starts" make bench-starts
step "floorplan check, slice" make slice-check
step "floorplan check, top" make top-check
step "supply inside the top's outline, final layout" make top-check-supply
step "supply check fails on rows at the die's edges" make top-check-supply-bad
step "build comparison fails on a changed DEF" make same-build-bad
step "checks across the hierarchy" make flat-checks

# Placed instances by kind and the smallest margins, for the record
step "records" make records RECORD_LABEL="make signoff at $(git rev-parse --short HEAD)"

# Views, parasitics, constraints and the hold reports above, one folder a level
step "hand-off package" make -j3 handoff

summary
