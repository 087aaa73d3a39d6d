#!/usr/bin/env bash
# Bound on the coupling of the top's M6 over the tiles
#
# Usage: tests/coupling_bound.sh
# TOP_DATABASE, TILE_DATABASE: routed databases (default: each level's sign-off output, layout/final.odb)
# TILE_NETLIST: the tile's final netlist (layout/final.v); TILE_PARASITICS: folder with CORNER.spef (parasitics/)
# COUPLING_CORNERS (SS FF), COUPLING_JOBS (sessions at once, 2), COUPLING_OUT (build/checks/coupling_bound)
# COUPLING_RULES: extraction rules ($FLOW_HOME/platforms/asap7/rcx_patterns.rules)
# COUPLING_MILLER: factor on the signal crossings of late paths (2)

set -u
cd "$(dirname "$0")/.."

tile_out=build/signoff/rems_tile
top_out=build/signoff/rems_trig
top_database=${TOP_DATABASE:-$top_out/layout/final.odb}
tile_database=${TILE_DATABASE:-$tile_out/layout/final.odb}
tile_netlist=${TILE_NETLIST:-$tile_out/layout/final.v}
tile_parasitics=${TILE_PARASITICS:-$tile_out/parasitics}
corners=${COUPLING_CORNERS:-SS FF}
jobs=${COUPLING_JOBS:-2}
out=${COUPLING_OUT:-build/checks/coupling_bound}
rules=${COUPLING_RULES:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules}
sdc=flow/constraints/rems_tile_func.sdc
limit_seconds=${COUPLING_SECONDS:-1800}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "coupling_bound: FAIL $*"
  exit 1
}

# find the tools and inputs
for tool in openroad sta timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
missing=0
for file in "$top_database" "$tile_database" "$tile_netlist" "$rules" "$sdc"; do
  [ -f "$file" ] || { echo "coupling_bound: $file missing"; missing=1; }
done
for corner in $corners; do
  [ -f "$tile_parasitics/$corner.spef" ] || { echo "coupling_bound: $tile_parasitics/$corner.spef missing"; missing=1; }
done
[ "$missing" -eq 0 ] || fail "inputs missing"

# list the Liberty files
rm -rf "$out"
mkdir -p "$out"
declare -A liberty
for corner in $corners; do
  files=()
  for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$library"/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib* 2> /dev/null | sort | head -n 1)
      [ -n "$file" ] || fail "no $group $flavour Liberty file at $corner in $library"
      files+=("$file")
    done
  done
  liberty[$corner]="${files[*]}"
done

# measure the crossings and write the late SPEF
echo "coupling_bound: crossings of $top_database over $tile_database, log in $out/geometry.log"
start=$(date +%s)
COUPLING_OUT=$out COUPLING_TOP_DATABASE=$top_database COUPLING_TILE_DATABASE=$tile_database COUPLING_RULES=$rules \
  COUPLING_CORNERS="$corners" COUPLING_TILE_PARASITICS=$tile_parasitics COUPLING_MILLER=${COUPLING_MILLER:-2} \
  timeout "$limit_seconds" openroad -threads 1 -no_init -exit tests/coupling_geometry.tcl > "$out/geometry.log" 2>&1
status=$?
grep -E '^coupling: ' "$out/geometry.log"
[ "$status" -eq 0 ] && grep -q '^coupling: pass' "$out/geometry.log" || fail "the crossings were not measured, see $out/geometry.log"
echo "coupling_bound: crossings measured in $(( $(date +%s) - start )) s"

# time the tile as extracted and with the crossings, some sessions at once
sessions=()
for corner in $corners; do
  sessions+=("$corner extracted $tile_parasitics/$corner.spef" "$corner bound $out/${corner}_late.spef")
done
running=0
start=$(date +%s)
for session in "${sessions[@]}"; do
  read -r corner label late <<< "$session"
  echo "coupling_bound: starting $corner $label, log in $out/${corner}_$label.log"
  COUPLING_CORNER=$corner COUPLING_LABEL=$label COUPLING_LIBERTY="${liberty[$corner]}" COUPLING_NETLIST=$tile_netlist \
    COUPLING_EARLY_SPEF=$tile_parasitics/$corner.spef COUPLING_LATE_SPEF=$late COUPLING_SDC=$sdc \
    timeout "$limit_seconds" sta -no_init -exit tests/coupling_bound.tcl > "$out/${corner}_$label.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "coupling_bound: tile timed in $(( $(date +%s) - start )) s"

# compare the slack of each kind
failed=0
echo "coupling_bound: corner check kind             extracted   bound      change (ps)"
for corner in $corners; do
  for label in extracted bound; do
    log="$out/${corner}_$label.log"
    if ! grep -qE "^coupling $corner $label: pass$" "$log"; then
      grep -E "^coupling $corner $label: FAIL" "$log" || echo "coupling_bound: no verdict in $log"
      failed=$((failed + 1))
    fi
  done
  for check in setup hold; do
    for kind in "inside" "from an input" "to an output"; do
      pattern="^coupling $corner %s: $check $kind: (-?[0-9.]+) ps"
      before=$(sed -nE "s/$(printf "$pattern" extracted).*/\1/p" "$out/${corner}_extracted.log")
      after=$(sed -nE "s/$(printf "$pattern" bound).*/\1/p" "$out/${corner}_bound.log")
      if [ -z "$before" ] || [ -z "$after" ]; then
        echo "coupling_bound: no $check slack $kind at $corner"
        failed=$((failed + 1))
        continue
      fi
      awk -v corner="$corner" -v check="$check" -v kind="$kind" -v before="$before" -v after="$after" \
        'BEGIN { printf "coupling_bound: %-6s %-5s %-16s %9.1f %9.1f %9.1f\n", corner, check, kind, before, after, after - before }'
    done
  done
done
[ "$failed" -eq 0 ] || fail "$failed items missed, see $out"
echo "coupling_bound: PASS"
