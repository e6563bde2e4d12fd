#!/usr/bin/env bash
# Read-back of the hand-off views, each in another tool and session than the
# one that wrote it: the GDS in KLayout, and for each mode the netlist, the
# SPEF of every corner and the mode's SDC in OpenSTA.
# Usage: [CHECK_LIBRARIES=kit|platform] [READBACK_KEEPOUT="X0 Y0 X1 Y1"] \
#   [READBACK_DIE="X0 Y0 X1 Y1" READBACK_CORE="X0 Y0 X1 Y1"] scripts/handoff_readback.sh [HANDOFF_DIR]
# With READBACK_KEEPOUT the GDS must hold no fill in that box below TopMetal2.
# The outline is the main level's (flow/config.mk) unless given.
set -uo pipefail
handoff=$(realpath -m "${1:-build/handoff}")
project=$(pwd)
die=${READBACK_DIE:-$(awk '/^export DIE_AREA/ {print $4, $5, $6, $7}' flow/config.mk)}
core=${READBACK_CORE:-$(awk '/^export CORE_AREA/ {print $4, $5, $6, $7}' flow/config.mk)}
modes="func shift bist"
failed=0

# Every view present and not empty
missing=""
views="fsa_chip.gds fsa_chip.lef fsa_chip_slow.lib fsa_chip_fast.lib fsa_chip.v
  fsa_chip_slow.spef fsa_chip_typ.spef fsa_chip_fast.spef
  sdc/fsa_chip_func.sdc sdc/fsa_chip_shift.sdc sdc/fsa_chip_bist.sdc
  ir/fsa_chip_VDD.csv ir/fsa_chip_VSS.csv ir/fsa_chip_VDD.png ir/fsa_chip_VSS.png"
count=0
for view in $views; do
  count=$((count + 1))
  [ -s "$handoff/$view" ] || missing="$missing $view"
done
if [ -n "$missing" ]; then
  echo "FAIL files: missing or empty:$missing"
  failed=1
else
  echo "PASS files: $count views in $handoff"
fi

# The two Liberty models, read as text: corner conditions, the one cell, and
# every delay arc faster in the fast model than in the slow one
liberty_log=$(python3 "$project/scripts/handoff_liberty.py" "$handoff/fsa_chip_slow.lib" "$handoff/fsa_chip_fast.lib" 2>&1)
status=$?
echo "$liberty_log" | grep -E '^(PASS|FAIL) liberty_'
for view in liberty_slow liberty_fast liberty_corners; do
  if ! echo "$liberty_log" | grep -q "^PASS $view:"; then
    echo "$liberty_log" | grep -q "^FAIL $view:" || echo "FAIL $view: no verdict; $(echo "$liberty_log" | tail -n 2 | tr '\n' ' ')"
    failed=1
  fi
done
if echo "$liberty_log" | grep -qvE '^(PASS|FAIL) liberty_'; then
  echo "FAIL liberty session: lines not understood:"
  echo "$liberty_log" | grep -vE '^(PASS|FAIL) liberty_' | head -n 3
  failed=1
fi
[ $status -eq 0 ] || failed=1

# The sessions run in an empty folder, so that a view that still refers to
# a project file cannot find it
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ -z "$die" ] || [ -z "$core" ]; then
  echo "FAIL gds: no DIE_AREA or CORE_AREA in flow/config.mk"
  failed=1
else
  (cd "$scratch" && timeout 1200 klayout -b -r "$project/scripts/handoff_gds.py" -rd gds="$handoff/fsa_chip.gds" \
    -rd die="$die" -rd core="$core" ${READBACK_KEEPOUT:+-rd keepout="$READBACK_KEEPOUT"}) > "$scratch/gds.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) gds:' "$scratch/gds.log" || echo "FAIL gds: no verdict; $(tail -n 3 "$scratch/gds.log" | tr '\n' ' ')"
  grep -q '^PASS gds:' "$scratch/gds.log" || failed=1
  if [ $status -ne 0 ]; then
    echo "FAIL gds session: exit status $status"
    failed=1
  fi
fi

# Each mode in a session of its own; every expected line must be there, and
# any other line is a result that was not understood
for mode in $modes; do
  log="$scratch/$mode.log"
  (cd "$scratch" && READBACK_DIR="$handoff" READBACK_MODE=$mode \
    timeout 1200 sta -no_init -no_splash -threads 1 -exit "$project/scripts/handoff_readback.tcl") > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|INFO) ' "$log"
  for view in liberty netlist sdc_$mode spef_slow spef_typ spef_fast; do
    if ! grep -q "^PASS $view ($mode):" "$log"; then
      grep -q "^FAIL $view ($mode):" "$log" || echo "FAIL $view ($mode): no verdict"
      failed=1
    fi
  done
  grep -q "^INFO timing ($mode):" "$log" || { echo "FAIL timing ($mode): not reported"; failed=1; }
  if grep -qvE '^(PASS|FAIL|INFO) ' "$log"; then
    echo "FAIL $mode session: lines not understood:"
    grep -vE '^(PASS|FAIL|INFO) ' "$log" | head -n 5
    failed=1
  fi
  if [ $status -ne 0 ]; then
    echo "FAIL $mode session: exit status $status"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "HANDOFF READBACK FAIL"
  exit 1
fi
echo "HANDOFF READBACK PASS"
