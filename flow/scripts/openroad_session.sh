#!/usr/bin/env bash
# Run one OpenROAD session in a fixed process context
#
# Usage: openroad_session.sh THREADS SCRIPT [ARGS...]
#
# A session's result follows from its inputs alone only when the process that runs it is the same, wherever and by
# whichever make target it runs: OpenMP regions that -threads does not reach take the processor count, and the
# order of objects in memory follows the allocations made before them. So each session gets one context:
# - OpenMP's thread count is the session's thread count (OMP_NUM_THREADS, with dynamic adjustment off);
# - the environment holds only the variables that the flow's Tcl scripts read, found in the scripts, and a fixed
#   PATH, locale and time zone, so that neither make's own variables (MAKEFLAGS, MAKELEVEL, MAKE_TERMOUT and the
#   rest) nor the caller's shell reach it;
# - address space layout randomization is off;
# - standard input is empty.
set -euo pipefail

threads=${1:?usage: openroad_session.sh THREADS SCRIPT [ARGS...]}
shift
[[ $threads =~ ^[1-9][0-9]*$ ]] || { echo "openroad_session: thread count '$threads' is not a positive integer" >&2; exit 2; }

openroad_bin=$(command -v openroad) || { echo "openroad_session: openroad not found" >&2; exit 2; }
setarch_bin=$(command -v setarch) || { echo "openroad_session: setarch not found" >&2; exit 2; }

# Every variable that a Tcl script under flow/ or tests/ reads as ::env(NAME), found in the scripts themselves
root=$(cd "$(dirname "$0")/../.." && pwd)
mapfile -t kept_names < <(grep -rhoE --include='*.tcl' '::env\([A-Za-z_0-9]+\)' "$root/flow" "$root/tests" \
  | sed -E 's/::env\((.*)\)/\1/' | sort -u)
[[ ${#kept_names[@]} -gt 0 ]] || { echo "openroad_session: no ::env name found in flow/ or tests/" >&2; exit 2; }

session_env=(
  PATH=/usr/local/bin:/usr/bin:/bin LC_ALL=C TZ=UTC
  OMP_NUM_THREADS="$threads" OMP_DYNAMIC=false
)
for name in "${kept_names[@]}"; do
  if [[ -v $name ]]; then
    session_env+=("$name=${!name}")
  fi
done

exec env -i "${session_env[@]}" "$setarch_bin" "$(uname -m)" -R \
  "$openroad_bin" -exit -no_init -threads "$threads" "$@" < /dev/null
