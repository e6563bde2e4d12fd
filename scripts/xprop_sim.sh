#!/usr/bin/env bash
# Four-state reset check of an fsa_chip netlist, in Icarus with the kit's models
# Usage: scripts/xprop_sim.sh [NETLIST] [OUTPUT_DIR]
set -euo pipefail

netlist=${1:-build/flow/results/ihp-sg13g2/fsa_chip/base/6_final.v}
out=${2:-build/checks/xprop}
script_dir=$(cd "$(dirname "$0")" && pwd)
models=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$out"

# Bond pads have no model and no function
awk '
  skip && /;/ { skip = 0; next }
  skip { next }
  /^[ \t]*(fsa_)?bondpad_[^ ]*[ \t]/ {
    if ($0 !~ /;/) skip = 1
    next
  }
  { print }
' "$netlist" > "$out/netlist.v"

# The kit's flops and latches update Q in the same time step as their
# clock, so a flop behind more clock buffers would take the new value.
# A copy with 0.1 ns on Q keeps every capture on the old value.
sed -E 's/buf \((Q|Q_N), /buf #(0.1) (\1, /' "$models/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
grep -q 'buf #(0.1) (Q,' "$out/sg13g2_stdcell.v" || fail "no flop output found in the kit's cell models"

iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s xprop_sim_tb \
  "$script_dir/xprop_sim.sv" "$out/netlist.v" "$out/sg13g2_stdcell.v" "$models/sg13g2_io.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || true
grep -v '^VCD\|\$finish' "$out/sim.log" | tail -40
grep -q '^XPROP PASS$' "$out/sim.log" || fail "see $out/sim.log"
