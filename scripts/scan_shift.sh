#!/usr/bin/env bash
# Scan shift through every chain of an fsa_chip netlist, in Icarus
# Usage: scripts/scan_shift.sh [NETLIST] [OUTPUT_DIR]
set -euo pipefail

netlist=${1:-build/flow/results/ihp-sg13g2/fsa_chip/base/6_final.v}
out=${2:-build/checks/scan}
script_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in sta yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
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

# Chains as the netlist stitches them
SCAN_NETLIST=$out/netlist.v SCAN_CHAINS=$out/chains.txt \
  sta -no_init -no_splash -exit "$script_dir/scan_shift.tcl" > "$out/trace.log" 2>&1 \
  || { grep -v '^Warning' "$out/trace.log" | tail -5; fail "chain trace"; }
grep '^chain' "$out/trace.log"
[ "$(wc -l < "$out/chains.txt")" -eq 4 ] || fail "expected four chains in $out/chains.txt"

# Cell models from Liberty; macros as empty shells, since shifting never
# reads them
yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $lib_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $out/macros.v
" || fail "cell models"

plusargs=()
while read -r index flops latency inverted latches; do
  plusargs+=("+latency$index=$latency" "+inverted$index=$inverted")
done < "$out/chains.txt"

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$script_dir/scan_shift.sv" "$out/netlist.v" "$out/cells.v" "$out/macros.v" \
  "$script_dir/scan_cells.v" "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_io.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
tail -6 "$out/sim.log"
grep -q '^SCAN SHIFT PASS$' "$out/sim.log" || fail "see $out/sim.log"
