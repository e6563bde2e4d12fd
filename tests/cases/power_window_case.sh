#!/usr/bin/env bash
# The power ratio's window cut (scripts/power_ratio.tcl) must stop on a SAIF
# in which a net was at 0 for less time than passed before the window, since
# its time at 0 then cannot hold the time before the dump. The case takes the
# virus run's raw SAIF of make checks, sets every net's time at 0 to 0 (the
# first nets of the file lie in the package scopes that the cut drops, so a
# single broken net there would pass unseen), and requires the script to
# fail with that message.
# Usage: tests/cases/power_window_case.sh NETLIST SPEF CHECKS_POWER_DIR OUTPUT_DIR
set -euo pipefail
netlist=$1
spef=$2
power=$3
out=$4
mkdir -p "$out"
for file in "$netlist" "$spef" "$power/virus.raw.saif" "$power/virus.log"; do
  [ -s "$file" ] || { echo "cannot read $file"; exit 1; }
done
from=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" { print $3 }' "$power/virus.log" | tail -1)
to=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" { print $3 }' "$power/virus.log" | tail -1)
[ -n "$from" ] && [ -n "$to" ] || { echo "no window in $power/virus.log"; exit 1; }

awk '
  /^\(DURATION / { seen = 1 }
  seen && /\(T0 [0-9]+\)/ { sub(/\(T0 [0-9]+\)/, "(T0 0)"); done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$power/virus.raw.saif" > "$out/virus.bad.saif" || { echo "no net to break in the SAIF"; exit 1; }

status=0
POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SAIF=$out/virus.bad.saif POWER_OUT=$out/virus.bad.cut.saif \
POWER_WINDOW="$from $to" sta -no_init -no_splash -exit scripts/power_ratio.tcl > "$out/bad.log" 2>&1 || status=$?
if [ $status -ne 0 ] && grep -q "^FAIL power: a net at 0 for less than the time before the window" "$out/bad.log"; then
  echo "power window cut rejected the broken SAIF"
else
  echo "power window cut did not reject the broken SAIF (exit $status)"; tail -5 "$out/bad.log"; exit 1
fi
