#!/usr/bin/env bash
# Scan shift simulation of a level: scripts/scan_shift.sh LEVEL DATABASE STITCH_LOG [CASE]
# Exit status 0 on PASS, 1 when a chain fails, 2 when the run itself fails.
# The top (cagg) also takes the partition's database and stitch log from
# SCAN_PORT_ODB and SCAN_PORT_LOG; the case edit applies to the top only.
# Every input and pin that the level's shift SDC (or SCAN_SHIFT_SDC) leaves
# untimed for hold is held at X through the shift, so a pass shows that no
# chain depends on what arrives there.
set -uo pipefail

level=$1
database=$2
stitch_log=$3
case_file=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_SHIFT_BUILD:-$root/build/own_sim/scan_$level${case_file:+_case}}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"

fail_run() {
  echo "scan shift $level: $1" >&2
  exit 2
}

partition=()
if [ "$level" = cagg ]; then
  [ -n "${SCAN_PORT_ODB:-}" ] && [ -n "${SCAN_PORT_LOG:-}" ] ||
    fail_run "SCAN_PORT_ODB and SCAN_PORT_LOG must give the partition"
  partition=(cagg_port "$SCAN_PORT_ODB" "$SCAN_PORT_LOG")
fi

for input in "$database" "$stitch_log" ${case_file:+"$case_file"} "${partition[@]:1}"; do
  [ -r "$input" ] || fail_run "$input not found"
done

# netlist, with the case edit if any
start=$SECONDS
SCAN_ODB=$database SCAN_NETLIST=$build/netlist.v SCAN_CASE=${case_file:+$(realpath "$case_file")} \
  openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_netlist.tcl" > "$build/netlist.log" 2>&1 ||
  { tail -5 "$build/netlist.log"; fail_run "netlist not written"; }
grep "^case:" "$build/netlist.log"

# partition netlist, without the case edit
partition_args=()
if [ ${#partition[@]} -gt 0 ]; then
  SCAN_ODB=${partition[1]} SCAN_NETLIST=$build/partition_netlist.v SCAN_CASE= \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_netlist.tcl" \
    > "$build/partition_netlist.log" 2>&1 ||
    { tail -5 "$build/partition_netlist.log"; fail_run "partition netlist not written"; }
  partition_args=(--partition "${partition[0]}" "$build/partition_netlist.v" "${partition[2]}")
fi

# Cell models from the Liberty functions. read_liberty leaves out the clock
# gate, whose function is a statetable, so it and the macros take hand models.
liberty=()
for vt in R L SL; do
  for group in AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib SIMPLE_${vt}VT_TT_nldm_211120.lib.gz; do
    liberty+=("read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group;")
  done
done
yosys -q -p "${liberty[*]} write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 ||
  { tail -5 "$build/cells.log"; fail_run "cell models not written"; }

# chains in the netlist against the stitch log
# The inputs, pins and register D pins of the shift SDC's hold false paths
# are held at X.
sdc=${SCAN_SHIFT_SDC:-$root/constraints/$level.shift.sdc}
[ -r "$sdc" ] || fail_run "$sdc not found"
rm -f "$build/netlist_held.v"
python3 "$root/scripts/scan_chains.py" "$build/netlist.v" "$stitch_log" --top "$level" \
  --bench "$build/scan_bench.svh" --sdc "$sdc" --sim-netlist "$build/netlist_held.v" "${partition_args[@]}"
trace_status=$?
[ $trace_status -le 1 ] && [ -r "$build/netlist_held.v" ] || fail_run "chain trace did not run"

# shift
iverilog -g2012 -o "$build/shift.vvp" -I "$build" -s scan_shift_tb "$root/scripts/scan_shift_tb.sv" \
  "$build/netlist_held.v" ${partition_args[@]:+"$build/partition_netlist.v"} "$build/cells.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root"/tb/models/fake*.sv \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail_run "compile failed"; }
vvp -n "$build/shift.vvp" | grep -v '\$finish called' | tee "$build/shift.log"
verdict=$(grep -o "^SCAN SHIFT: [A-Z]*" "$build/shift.log") || fail_run "no shift verdict"

echo "scan shift $level: trace $([ $trace_status -eq 0 ] && echo PASS || echo FAIL)," \
  "shift ${verdict#SCAN SHIFT: }, $((SECONDS - start)) s"
[ $trace_status -eq 0 ] && [ "$verdict" = "SCAN SHIFT: PASS" ]
