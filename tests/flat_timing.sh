#!/usr/bin/env bash
# Flat timing across the tile and the top
#
# Usage: tests/flat_timing.sh
# TILE_NETLIST, TOP_NETLIST: final netlists (default: each level's sign-off output, layout/final.v)
# TILE_PARASITICS, TOP_PARASITICS: folders with one SPEF a corner, CORNER.spef (default: parasitics/ of the same)
# FLAT_CORNERS (SS FF), FLAT_MODES (func shift), FLAT_JOBS (sessions at once, 2), FLAT_OUT (build/checks/flat_timing)
# FLAT_CONSTRAINTS: folder of the top's SDC files (flow/constraints)

set -u
cd "$(dirname "$0")/.."

tile_out=build/signoff/rems_tile
top_out=build/signoff/rems_trig
tile_netlist=${TILE_NETLIST:-$tile_out/layout/final.v}
top_netlist=${TOP_NETLIST:-$top_out/layout/final.v}
tile_parasitics=${TILE_PARASITICS:-$tile_out/parasitics}
top_parasitics=${TOP_PARASITICS:-$top_out/parasitics}
corners=${FLAT_CORNERS:-SS FF}
modes=${FLAT_MODES:-func shift}
jobs=${FLAT_JOBS:-2}
out=${FLAT_OUT:-build/checks/flat_timing}
constraints=${FLAT_CONSTRAINTS:-flow/constraints}
limit_seconds=${FLAT_SECONDS:-3600}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

# find the tools and inputs
for tool in sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
missing=0
for file in "$tile_netlist" "$top_netlist"; do
  [ -f "$file" ] || { echo "flat_timing: $file missing"; missing=1; }
done
for corner in $corners; do
  for file in "$tile_parasitics/$corner.spef" "$top_parasitics/$corner.spef"; do
    [ -f "$file" ] || { echo "flat_timing: $file missing"; missing=1; }
  done
done
for mode in $modes; do
  [ -f "$constraints/rems_trig_$mode.sdc" ] || { echo "flat_timing: $constraints/rems_trig_$mode.sdc missing"; missing=1; }
done
[ "$missing" -eq 0 ] || fail "inputs missing"

# list the Liberty files
# Where the kit ships two releases of a file (SIMPLE RVT at FF), the first by name is the one of the other groups.
rm -rf "$out"
mkdir -p "$out/liberty"
for corner in $corners; do
  libraries=()
  for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      file=$(ls "$library"/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib* 2> /dev/null | sort | head -n 1)
      [ -n "$file" ] || fail "no $group $flavour Liberty file at $corner in $library"
      libraries+=("$file")
    done
    source_file=$(ls "$library"/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib 2> /dev/null | sort | head -n 1)
    [ -n "$source_file" ] || fail "no SEQ $flavour Liberty file at $corner in $library"
    libraries+=("$source_file")
  done
  echo "${libraries[*]}" > "$out/liberty/$corner.list"
done

# run one session a corner and mode, some at once
echo "flat_timing: $tile_netlist in twelve tiles under $top_netlist, corners $corners, modes $modes"
sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$corner $mode")
  done
done
running=0
for session in "${sessions[@]}"; do
  read -r corner mode <<< "$session"
  echo "flat_timing: starting $corner $mode, log in $out/${corner}_$mode.log"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBERTY="$(cat "$out/liberty/$corner.list")" \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_TILE_SPEF=$tile_parasitics/$corner.spef FLAT_TOP_SPEF=$top_parasitics/$corner.spef \
    FLAT_SDC=$constraints/rems_trig_$mode.sdc FLAT_REPORT=$out/${corner}_$mode.paths \
    timeout "$limit_seconds" sta -no_init -exit tests/flat_timing.tcl > "$out/${corner}_$mode.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# collect the verdicts
failed=0
verdicts=()
for session in "${sessions[@]}"; do
  read -r corner mode <<< "$session"
  log="$out/${corner}_$mode.log"
  grep -E '^flat ' "$log" | grep -vE ': (reading|linking|timing) '
  verdict=$(grep -E "^flat $corner $mode: (pass|FAIL,)" "$log" | tail -n 1)
  if [ "$verdict" = "flat $corner $mode: pass" ]; then
    verdicts+=("$(printf '%-6s %-6s pass' "$corner" "$mode")")
  else
    verdicts+=("$(printf '%-6s %-6s FAIL %s' "$corner" "$mode" "${verdict#flat $corner $mode: FAIL, }")")
    [ -n "$verdict" ] || verdicts[-1]+="no verdict, see $log"
    failed=$((failed + 1))
  fi
done
echo "flat_timing: corner mode   verdict"
for line in "${verdicts[@]}"; do
  echo "flat_timing: $line"
done
[ "$failed" -eq 0 ] || fail "$failed of ${#sessions[@]} sessions missed, see $out"
echo "flat_timing: PASS"
