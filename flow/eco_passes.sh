#!/bin/sh
# ECO passes on a routed database (flow/eco.tcl), then further passes while
# the last one's new wires leave a gate pin over the antenna ratio
#
# Usage: flow/eco_passes.sh RESULTS REPORTS "PASSES" FLOW-MAKE-COMMAND...
# Each pass extracts the database of the pass before (flow/eco_extract.tcl)
# and runs flow/eco.tcl on it through the flow's run target. A pass puts
# diodes on the gate pins that the wires of the pass before leave over the
# ratio, so the last configured pass's own new wires have no pass after
# them: in rel14 the fourth pass left one net over the ratio at the main
# level and one at the compact level (net22382 on Metal3, ratio 492.6
# against 200 in sign-off's check), and sign-off failed both. While the last
# pass's report (check_antennas on its routed database) names a violation,
# one more pass runs, at most two; the last database becomes 5_route.odb.
set -eu
results=$1
reports=$2
passes=$3
shift 3
flow=$(cd "$(dirname "$0")" && pwd)

last=
for pass in $passes; do
  "$@" run ECO_PASS=$pass RUN_SCRIPT=$flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco${pass}_extract
  "$@" run ECO_PASS=$pass RUN_SCRIPT=$flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$pass
  last=$pass
done
[ -n "$last" ] || { echo "eco passes: no pass given" >&2; exit 1; }

extra=0
while :; do
  report=$reports/5_4_eco${last}_antennas.log
  [ -r "$report" ] || { echo "eco passes: no antenna report $report" >&2; exit 1; }
  over=$(grep -c VIOLATED "$report" || true)
  [ "$over" -gt 0 ] || break
  if [ $extra -ge 2 ]; then
    echo "eco passes: pass $last leaves $over antenna violations after two further passes; sign-off judges them"
    break
  fi
  pass=$((last + 1))
  echo "eco passes: pass $last leaves $over antenna violations on its new wires; pass $pass follows"
  "$@" run ECO_PASS=$pass RUN_SCRIPT=$flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco${pass}_extract
  "$@" run ECO_PASS=$pass RUN_SCRIPT=$flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$pass
  last=$pass
  extra=$((extra + 1))
done

cp "$results/5_4_eco$last.odb" "$results/5_route.odb"
cp "$results/5_4_eco$last.sdc" "$results/5_route.sdc"
echo "eco passes: 5_route.odb is pass $last's database"
