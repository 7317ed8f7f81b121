#!/usr/bin/env bash
# ----------------------------------------------------------------
# sessions.sh : timing sessions in sta, one corner each
# ----------------------------------------------------------------
# sessions.sh OUT_DIR LEVEL:MODE:CORNER ...
# Inputs come from the environment: FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF_<corner>,
# FLAT_SLICE_SPEF_<corner>, FLAT_SLICE_LIB_<corner>, and optionally FLAT_CASE, FLAT_JOBS, FLAT_THREADS, STA.
# Exit 0 when every session passes, 1 on a negative slack, 2 when a session cannot check.
set -u
out_dir=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
jobs=${FLAT_JOBS:-1}
threads=${FLAT_THREADS:-2}
sta=${STA:-sta}
constraints=${FLAT_CONSTRAINTS:-constraints}
mkdir -p "$out_dir"

run_session() {
  local level=$1 mode=$2 corner=$3
  local name=$level-$mode-$corner
  local sdc_level=$level
  [ "$level" = flat ] && sdc_level=imw_top
  local top_spef=FLAT_TOP_SPEF_$corner slice_spef=FLAT_SLICE_SPEF_$corner slice_lib=FLAT_SLICE_LIB_$corner
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_SDC=$constraints/${sdc_level}_$mode.sdc FLAT_SLICE_SDC=$constraints/imw_slice_$mode.sdc \
    FLAT_TOP_SPEF=${!top_spef:-} FLAT_SLICE_SPEF=${!slice_spef:-} FLAT_SLICE_LIB=${!slice_lib:-} \
    FLAT_ROWS=$out_dir/$name.rows \
    "$sta" -no_init -no_splash -threads "$threads" -exit "$here/timing.tcl" > "$out_dir/$name.log" 2>&1
  echo $? > "$out_dir/$name.status"
}

# ----------------------------------------------------------------
# Sessions, at most FLAT_JOBS at a time
# ----------------------------------------------------------------
names=()
for session in "$@"; do
  IFS=: read -r level mode corner <<< "$session"
  names+=("$level-$mode-$corner")
  rm -f "$out_dir/$level-$mode-$corner".{rows,status,log}
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "timing session $level $mode $corner"
  run_session "$level" "$mode" "$corner" &
done
wait

# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------
result=0
printf '\n%-10s %-7s %-6s %10s %11s %10s %11s  %s\n' level mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" result
for name in "${names[@]}"; do
  status=$(cat "$out_dir/$name.status" 2>/dev/null || echo 2)
  if ! grep -q '^verdict' "$out_dir/$name.rows" 2>/dev/null; then
    status=2
  fi
  if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    message=$(grep -m1 '^ERROR: ' "$out_dir/$name.log" 2>/dev/null | sed 's/^ERROR: //')
    printf '%-24s ERROR: %s\n' "$name" "${message:-no result, see $out_dir/$name.log}"
    result=2
    continue
  fi
  [ "$status" -eq 1 ] && [ "$result" -eq 0 ] && result=1
  awk -F'\t' '$1 == "session" { printf "%-10s %-7s %-6s %10s %11s %10s %11s  %s\n", $2, $3, $4, $5, $6, $7, $8, $9 }' \
    "$out_dir/$name.rows"
done

if cat "$out_dir"/*.rows 2>/dev/null | grep -q '^crossing'; then
  printf '\n%-7s %-6s %-6s %-9s %-9s %10s %10s %9s  %s\n' mode corner path slice via "setup WNS" "hold WNS" endpoints result
  for name in "${names[@]}"; do
    awk -F'\t' '$1 == "crossing" { printf "%-7s %-6s %-6s %-9s %-9s %10s %10s %9s  %s\n", $3, $4, $5, $6, $7, $8, $9, $10, $11 }' \
      "$out_dir/$name.rows" 2>/dev/null
  done
fi

if cat "$out_dir"/*.rows 2>/dev/null | grep -q '^scan_inputs'; then
  printf '\n%-7s %-6s %-9s %10s %9s  %s\n' mode corner slice "hold WNS" endpoints result
  for name in "${names[@]}"; do
    awk -F'\t' '$1 == "scan_inputs" { printf "%-7s %-6s %-9s %10s %9s  %s\n", $3, $4, $5, $6, $7, $8 }' \
      "$out_dir/$name.rows" 2>/dev/null
  done
fi

case $result in
  0) echo "TIMING SESSIONS PASSED: ${#names[@]} sessions, logs in $out_dir" ;;
  1) echo "TIMING SESSIONS FAILED: negative slack, logs in $out_dir" ;;
  *) echo "TIMING SESSIONS FAILED: a session could not check, logs in $out_dir" ;;
esac
exit $result
