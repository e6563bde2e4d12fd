# Power of one bench run's activity on an fsa_chip netlist, typical corner
#
# Run by scripts/power_ratio.sh in OpenSTA with POWER_NETLIST, POWER_SPEF,
# POWER_SAIF, POWER_WINDOW (from_ns to_ns) and POWER_OUT set.

proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

source [file join [file dirname [info script]] liberty_dirs.tcl]
read_liberty $cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $io_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $macro_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $macro_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
if {[catch {
  read_verilog $::env(POWER_NETLIST)
  link_design fsa_chip
  read_sdc constraints/func.sdc
  read_spef $::env(POWER_SPEF)
} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# The simulator's SAIF starts its counts at the start of the dump, but its
# duration runs from time zero, and every net is taken to be at 0 until the
# dump starts. So the time before the window comes off the duration and off
# each net's time at 0; the time at 1 is the window's already. Scaling both
# by the window's share instead, as this script did through route13, gave
# each net its duty over the whole run, which put the SRAMs' enables nearly
# always low. Packages come out as further top-level instances, which
# read_saif rejects, so only the wrapper's tree is kept.
lassign $::env(POWER_WINDOW) from_ns to_ns
set input [open $::env(POWER_SAIF)]
set output [open $::env(POWER_OUT) w]
set before ""
set depth 0
set skip_from -1
while {[gets $input line] >= 0} {
  set opens [regexp {^\s*\((INSTANCE|NET)\M} $line]
  set closes [regexp {^\s*\)\s*$} $line]
  if {$opens} {
    if {$depth == 0 && $skip_from < 0 && ![regexp {^\s*\(INSTANCE power_ratio_top\s*$} $line]} {
      set skip_from $depth
    }
    incr depth
  }
  if {$closes} {
    incr depth -1
  }
  if {$skip_from >= 0} {
    if {$closes && $depth == $skip_from} {
      set skip_from -1
    }
    continue
  }
  if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
    set before [expr {round($duration * double($from_ns) / $to_ns)}]
    set line "(DURATION [expr {$duration - $before}])"
  } elseif {$before ne "" && [regexp {^(.*)\(T0 ([0-9]+)\) \(T1 ([0-9]+)\)(.*)$} $line -> head zero one tail]} {
    if {$zero + 1 < $before} {
      fail "a net at 0 for less than the time before the window: $line"
    }
    set line "${head}(T0 [expr {max($zero - $before, 0)}]) (T1 $one)$tail"
  }
  puts $output $line
}
close $input
close $output
if {$before eq ""} {
  fail "no duration in $::env(POWER_SAIF)"
}

if {[catch {read_saif -scope power_ratio_top/bench/dut $::env(POWER_OUT)} message]} {
  fail $message
}
report_activity_annotation
report_power

# The pads draw on the I/O supply, not on the core rails that the virus
# loads, so the figure is the core's: the design less its pad cells
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
if {[llength $pads] == 0} {
  fail "no pad cells in $::env(POWER_NETLIST)"
}
set pad_power 0.0
foreach pad $pads {
  set pad_power [expr {$pad_power + [lindex [sta::instance_power $pad $scene] 3]}]
}
puts [format "total %.4f mW, %d pads %.4f mW" [expr {$total * 1e3}] [llength $pads] [expr {$pad_power * 1e3}]]
puts [format "POWER %.4f mW" [expr {($total - $pad_power) * 1e3}]]
