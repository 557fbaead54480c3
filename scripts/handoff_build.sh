#!/usr/bin/env bash
# Hand-off set of one level (cagg_port or cagg), built into HANDOFF/LEVEL
# Usage: scripts/handoff_build.sh LEVEL, from the repository, with FLOW_HOME,
# DONT_USE and HANDOFF set by the Makefile.

set -u -o pipefail

level=$1
case $level in
  cagg_port|cagg) ;;
  *) echo "FAIL handoff: no level $level, use cagg_port or cagg"; exit 1 ;;
esac
root=$PWD
out=$HANDOFF/$level
corners="slow typical fast"
failed=0

fail() {
  echo "FAIL handoff $level: $*"
  failed=1
}

# Final database: after the ECO where one exists, else the routed one
results=build/flow/$level/results/asap7/$level/eco
reports=build/flow/$level/reports/asap7/$level/eco
variant=eco
route_report=$reports/6_eco_route_drc.rpt
if [ ! -f "$results/6_final.odb" ]; then
  results=build/flow/$level/results/asap7/$level/base
  reports=build/flow/$level/reports/asap7/$level/base
  variant=base
  route_report=$reports/5_route_drc.rpt
fi
echo "=== hand-off of $level from $(readlink -f "$results")/6_final.odb"

for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "FAIL handoff $level: $results/$file is missing"
    exit 1
  fi
done
for mode in func shift; do
  if [ ! -f "constraints/$level.$mode.sdc" ]; then
    echo "FAIL handoff $level: constraints/$level.$mode.sdc is missing"
    exit 1
  fi
done

# The final report writes the database first and the netlist, SPEF and GDS
# from it, so none of them may be older.
for file in 6_final.gds 6_final.v 6_final.spef; do
  if [ "$results/$file" -ot "$results/6_final.odb" ]; then
    fail "$results/$file is older than 6_final.odb"
  fi
done

# Router markers left in the database
if [ -f "$route_report" ]; then
  markers=$(grep -c '^violation type' "$route_report")
  if [ "$markers" -gt 0 ]; then
    echo "NOTE $level: the routed database is not clean ($markers router markers in $route_report);" \
      "the views and checks below stand for it as it is"
  else
    echo "$level: no router markers in $route_report"
  fi
else
  markers="not read"
  echo "NOTE $level: $route_report is missing, so the router markers were not read"
fi

# Copies
rm -rf "$out"
mkdir -p "$out/logs" "$out/checks"
cp "$results/6_final.odb" "$out/$level.odb"
cp "$results/6_final.gds" "$out/$level.gds"
cp "$results/6_final.v" "$out/$level.v"
cp "constraints/$level.func.sdc" "constraints/$level.shift.sdc" "$out/"

# The platform's extraction rules hold one RC corner, so the flow's SPEF
# serves every timing corner.
for corner in $corners; do
  cp "$results/6_final.spef" "$out/${level}_$corner.spef"
done

# Views, one session a corner
# The top's timing views read the partition's hand-off views.
for corner in $corners; do
  start=$SECONDS
  make --no-print-directory -C "$FLOW_HOME" NUM_CORES=1 DONT_USE_CELLS="$DONT_USE" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$root/build/flow/$level" \
    FLOW_VARIANT=$variant LOG_DIR="$root/$out/logs" PORT_VIEWS="$root/$HANDOFF/cagg_port" \
    run RUN_SCRIPT="$root/flow/write_views.tcl" RUN_LOG_NAME_STEM=views_$corner \
    VIEW_CORNER=$corner VIEW_SOURCE=6_final VIEW_DIR="$root/$out" \
    VIEW_SPEF="$root/$out/${level}_$corner.spef" > /dev/null 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$out/${level}_$corner.lib" ]; then
    fail "the $corner view was not written (see $out/logs/views_$corner.log)"
    grep -E '^\[ERROR|^Error' "$out/logs/views_$corner.log" | head -5
  else
    echo "$level: $corner Liberty written in $((SECONDS - start)) s"
  fi
done
if [ ! -s "$out/$level.lef" ]; then
  fail "the LEF abstract was not written"
fi

# Checks
python3 scripts/handoff_check_pins.py "$out/$level.lef" "$out/$level.v" $level || failed=1

for corner in $corners; do
  log=$out/checks/timing_$corner.log
  start=$SECONDS
  LEVEL=$level CORNER=$corner HANDOFF_DIR=$out PORT_VIEWS=$HANDOFF/cagg_port FLOW_HOME=$FLOW_HOME \
    openroad -no_init -no_splash -exit -threads 1 scripts/handoff_check_timing.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    fail "the $corner timing run stopped (see $log)"
    grep -E '^\[ERROR|^Error' "$log" | head -5
    continue
  fi
  echo "$level: $corner timing run in $((SECONDS - start)) s"
  python3 scripts/handoff_check_liberty.py "$out/${level}_$corner.lib" "$log" || failed=1
done

# Manifest
{
  echo "Hand-off set of $level, written by scripts/handoff_build.sh"
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- flow scripts constraints || echo ', with local changes in flow, scripts or constraints')"
  echo "database $(readlink -f "$results")/6_final.odb"
  echo "router markers $markers"
  if [ $failed -eq 0 ]; then echo "checks passed"; else echo "checks FAILED"; fi
  echo
  (cd "$out" && sha256sum $(ls -p | grep -v -e / -e "^manifest.txt$"))
} > "$out/manifest.txt"

if [ $failed -ne 0 ]; then
  echo "HANDOFF $level FAILED"
  exit 1
fi
echo "HANDOFF $level PASSED"
