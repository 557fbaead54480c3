#!/usr/bin/env bash
# Four-state reset run of one level in Icarus: scripts/four_state.sh LEVEL [CASE]
# Exit status 0 on PASS, 1 when an output is unknown, 2 when the run itself fails.
set -uo pipefail

level=$1
case_file=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/own_sim/four_state${case_file:+_case}}
mkdir -p "$build"

case $level in
  cagg | cagg_port) ;;
  *) echo "four-state: unknown level $level" >&2; exit 2 ;;
esac

# compile
iverilog -g2012 -gno-assertions -o "$build/$level.vvp" -s "four_state_${level}_tb" \
  "$root/scripts/four_state_${level}_tb.sv" "$root/scripts/four_state_probe.sv" \
  "$root"/rtl/*.sv "$root"/tb/models/*.sv 2> "$build/$level.compile.log"
status=$?
grep -v "sorry: constant selects in always_\* processes" "$build/$level.compile.log" >&2
if [ $status -ne 0 ]; then
  echo "four-state $level: compile failed" >&2
  exit 2
fi

# case plusargs
plusargs=()
if [ -n "$case_file" ]; then
  if [ ! -r "$case_file" ]; then
    echo "four-state: case $case_file not found" >&2
    exit 2
  fi
  while read -r line; do
    [[ -z $line || $line == \#* ]] || plusargs+=("$line")
  done < "$case_file"
  echo "case $case_file: ${plusargs[*]}"
fi

# run
vvp -n "$build/$level.vvp" "${plusargs[@]}" | grep -v '\$finish called' | tee "$build/$level.log"
verdict=$(grep -o "^four-state $level: [A-Z]*" "$build/$level.log")
case $verdict in
  *PASS) exit 0 ;;
  *FAIL) exit 1 ;;
  *) echo "four-state $level: no verdict" >&2; exit 2 ;;
esac
