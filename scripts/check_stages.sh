#!/usr/bin/env bash
# Self-test of the stage fingerprints on a stand-in flow and ECO rule: scripts/check_stages.sh [TABLE]
# TABLE replaces the stand-in flow's variable table. Exit status 0 when every
# check passes, 1 when one fails, 2 when the test itself cannot run.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
table=${1:-}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_stages.XXXXXX") || exit 2
trap 'rm -rf "$work"' EXIT

# Throw-away project and flow
cp -r "$root/tests/stages/design" "$work/project" && cp -r "$root/tests/stages/flow" "$work/flow" || exit 2
if [ -n "$table" ]; then
  cp "$table" "$work/flow/scripts/variables.yaml" || exit 2
fi
cd "$work/project" || exit 2
mkdir -p build
cores=1
dont_use='SDF* ICG*'

# A call of the level's flow, or of the project's own rule for the ECO, as
# the project's targets make them: stages 'STAGE...' TARGET
stages() {
  local flow=(make --no-print-directory -C "$work/flow" "NUM_CORES=$cores" "DONT_USE_CELLS=$dont_use"
    "DESIGN_CONFIG=$work/project/flow/toy/config.mk" "WORK_HOME=$work/project/build")
  local command=("${flow[@]}" "$2")
  if [ "$1" = eco ]; then
    command=(make --no-print-directory "$2")
  fi
  python3 "$root/scripts/stages.py" --flow "$(printf '%q ' "${flow[@]}")" --chain 'synth floorplan place cts eco' \
    $1 -- "${command[@]}"
}
build() {
  : > build/ran.log
  stages 'synth floorplan place' place >> build/stages.log 2>&1 && stages cts cts >> build/stages.log 2>&1 \
    && stages eco build/results/fake/toy/eco/6_final.odb >> build/stages.log 2>&1
}

failed=0
expect() {
  local label=$1 status=$2 wanted=$3 ran
  ran=$(tr '\n' ' ' < build/ran.log | sed 's/ $//')
  if [ "$status" -ne 0 ]; then
    echo "FAIL $label: the build failed"; tail -5 build/stages.log; failed=1
  elif [ "$ran" != "$wanted" ]; then
    echo "FAIL $label: ran '${ran}', expected '${wanted}'"; failed=1
  else
    echo "ok   $label: ran '${ran}'"
  fi
}

# First build
build; expect "first build" $? "synth floorplan place cts eco"
[ "$failed" -eq 0 ] || exit 2

# Dates alone: every source touched, as by a fresh checkout, a comment added
# to the settings, and another thread count
touch rtl/toy.sv constraints/toy.sdc flow/toy/* Makefile
build; expect "every input touched" $? ""
echo "# floorplan after the pin plan" >> flow/toy/config.mk
build; expect "comment in the settings" $? ""
cores=2
build; expect "NUM_CORES=2" $? ""
cores=1

# Content: each change redoes its stage and the later ones only
echo "set plan_pitch 4.32" > flow/toy/plan.tcl
build; expect "script sourced by the floorplan hook" $? "floorplan place cts eco"
sed -i 's/^export CTS_GOAL_PS = .*/export CTS_GOAL_PS = 280/' flow/toy/config.mk
build; expect "setting read by the clock tree hook" $? "cts eco"
sed -i 's/^export PLACE_DENSITY = .*/export PLACE_DENSITY = 0.65/' flow/toy/config.mk
build; expect "placement density" $? "place cts eco"
sed -i 's/^ECO_BUFFERS = .*/ECO_BUFFERS = BUFx8/' Makefile
build; expect "setting in the ECO rule" $? "eco"
echo "create_clock -name clk -period 0.900 [get_ports clk]" > constraints/toy.sdc
build; expect "constraints" $? "synth floorplan place cts eco"
dont_use='SDF* ICG* DFFHQx4*'
build; expect "DONT_USE_CELLS on the command line" $? "synth floorplan place cts eco"
sed -i 's/d;/~d;/' rtl/toy.sv
build; expect "RTL" $? "synth floorplan place cts eco"
touch rtl/toy.sv
build; expect "RTL touched after the change" $? ""

# Results without fingerprints are redone, or adopted with STAGES_ADOPT=1
rm build/results/fake/toy/*/*.fingerprint
STAGES_ADOPT=1 build; expect "fingerprints removed, STAGES_ADOPT=1" $? ""
build; expect "adopted stages" $? ""
rm build/results/fake/toy/base/place.fingerprint
build; expect "placement fingerprint removed" $? "place cts eco"

# A missing input stops the call before anything runs or is removed
rm flow/toy/plan.tcl
: > build/ran.log
stages 'synth floorplan place' place > build/missing.log 2>&1
status=$?
if [ "$status" -ne 1 ] || ! grep -q "missing input .*plan.tcl" build/missing.log || [ -s build/ran.log ] \
    || [ ! -f build/results/fake/toy/base/4_cts.odb ]; then
  echo "FAIL missing plan.tcl: status $status, ran '$(cat build/ran.log)'"; cat build/missing.log; failed=1
else
  echo "ok   missing plan.tcl: $(grep -o 'missing input .*' build/missing.log)"
fi

if [ "$failed" -ne 0 ]; then
  echo "check-stages: FAIL"
  exit 1
fi
echo "check-stages: PASS"
