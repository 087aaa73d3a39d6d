#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: tests/four_state.sh [RTL_FOLDER]
# RTL_FOLDER holds the files that the design file lists under rtl/ (default rtl). FOUR_STATE_DESIGN names the design
# file (design.json), FOUR_STATE_OUT the output folder.

set -u
cd "$(dirname "$0")/.."

rtl_folder=${1:-rtl}
design=${FOUR_STATE_DESIGN:-design.json}
out=${FOUR_STATE_OUT:-build/checks/four_state}
limit_seconds=${FOUR_STATE_SECONDS:-1200}

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# find the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# list the RTL in design order
[ -f "$design" ] || fail "$design missing"
files=$(python3 -c 'import json, sys
for name in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)' "$rtl_folder" "$design") || fail "$design unreadable"
for file in $files; do
  [ -f "$file" ] || fail "$file missing"
done

# compile
mkdir -p "$out"
echo "four_state: compiling $(echo "$files" | wc -w) RTL files from $rtl_folder with Icarus"
if ! iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb $files tests/four_state_icg.v tests/four_state_tb.sv \
     > "$out/compile.log" 2>&1; then
  sort "$out/compile.log" | uniq -c | sort -rn | head -n 10
  fail "Icarus could not compile the design, see $out/compile.log"
fi

# simulate under a time limit
echo "four_state: simulating, log in $out/sim.log"
timeout "$limit_seconds" vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation still running after $limit_seconds s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

last=$(grep '^FOUR-STATE ' "$out/sim.log" | tail -n 1)
[ "$last" = "FOUR-STATE PASS" ] || fail "the bench reports ${last:-no result line}"
echo "four_state: PASS"
