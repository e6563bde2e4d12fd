#!/usr/bin/env bash
# Virus-to-workload power ratio of an fsa_chip netlist at the typical corner
# Usage: scripts/power_ratio.sh [NETLIST] [SPEF] [OUTPUT_DIR]
set -euo pipefail

results=build/flow/results/ihp-sg13g2/fsa_chip/base
netlist=${1:-$results/6_final.v}
spef=${2:-$results/6_final.spef}
out=${3:-build/checks/power}
script_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
minimum=1.3

fail() {
  echo "POWER RATIO FAIL: $*"
  exit 1
}

for tool in verilator yosys sta jq; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$spef"; do
  [ -s "$file" ] || fail "cannot read $file"
done
mkdir -p "$out"

# Pad ring fill, corners, bond pads and core fill have no function
awk '
  skip && /;/ { skip = 0; next }
  skip { next }
  /^[ \t]*((fsa_)?bondpad_[^ ]*|sg13g2_Corner|sg13g2_Filler[0-9]*|sg13g2_fill_[0-9]*|sg13g2_decap_[0-9]*)[ \t]/ {
    if ($0 !~ /;/) skip = 1
    next
  }
  { print }
' "$netlist" > "$out/netlist.v"

yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v
" || fail "cell models"

# The bench with the netlist as dut, traced below dut only
mapfile -t bench < <(jq -r '.bench.files[]' design.json)
verilator --binary --timing -j 2 --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module power_ratio_top -DFUNCTIONAL -Mdir "$out/obj" \
  "$script_dir/power_ratio.vlt" "${bench[@]}" "$script_dir/power_ratio.sv" \
  "$out/netlist.v" "$out/cells.v" "$script_dir/scan_cells.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { grep '%Error' "$out/build.log" | head -5; fail "Verilator build"; }

# Each run twice: once whole, to see it pass and to read the window that it
# reports, then again up to the window's end with activity dumped inside it
declare -A power
for run in workload virus; do
  "$out/obj/Vpower_ratio_top" "+test=$run" "+period_ns=$period_ns" > "$out/$run.log" 2>&1 || true
  grep -q '^BENCH PASS$' "$out/$run.log" && ! grep -q 'BENCH FAIL' "$out/$run.log" \
    || { tail -5 "$out/$run.log"; fail "$run run does not pass on $netlist"; }
  from=$(awk -v run="$run" '$1 == "FIGURE" && $2 == run "_start_ns" { print $3 }' "$out/$run.log" | tail -1)
  to=$(awk -v run="$run" '$1 == "FIGURE" && $2 == run "_end_ns" { print $3 }' "$out/$run.log" | tail -1)
  [ -n "$from" ] && [ -n "$to" ] || fail "$run run prints no window"

  "$out/obj/Vpower_ratio_top" "+test=$run" "+period_ns=$period_ns" \
    "+dump_from_ns=$from" "+dump_to_ns=$to" "+dump_file=$out/$run.raw.saif" > "$out/$run.dump.log" 2>&1 || true
  grep -q "^POWER DUMP" "$out/$run.dump.log" || fail "$run activity dump"

  POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SAIF=$out/$run.raw.saif POWER_OUT=$out/$run.saif \
  POWER_WINDOW="$from $to" sta -no_init -no_splash -exit "$script_dir/power_ratio.tcl" \
    > "$out/$run.power.log" 2>&1 || { tail -5 "$out/$run.power.log"; fail "$run power"; }
  # Activity must reach 95% of the pins, or the figure rests on defaults
  annotated=$(awk '$1 == "saif" { print $2 }' "$out/$run.power.log")
  unannotated=$(awk '$1 == "unannotated" { print $2 }' "$out/$run.power.log")
  power[$run]=$(awk '$1 == "POWER" { print $2 }' "$out/$run.power.log")
  [ -n "${power[$run]}" ] && [ -n "$annotated" ] && [ -n "$unannotated" ] \
    || fail "$run power report, see $out/$run.power.log"
  share=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN { printf "%.1f", 100 * a / (a + u) }')
  echo "$run: window $from to $to ns, ${power[$run]} mW, activity on $share% of the pins"
  awk -v share="$share" 'BEGIN { exit !(share >= 95) }' || fail "$run activity reaches only $share% of the pins"
done

ratio=$(awk -v virus="${power[virus]}" -v workload="${power[workload]}" 'BEGIN { printf "%.3f", virus / workload }')
echo "virus ${power[virus]} mW / workload ${power[workload]} mW = $ratio (at least $minimum)"
awk -v ratio="$ratio" -v minimum="$minimum" 'BEGIN { exit !(ratio >= minimum) }' || fail "ratio $ratio below $minimum"
echo "POWER RATIO PASS"
