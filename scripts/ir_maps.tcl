#!/bin/sh
# Static IR drop maps of an fsa_chip database, per rail, at 1.25 times the virus power \
exec env IR_MAPS_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

# Usage: scripts/ir_maps.tcl [DATABASE] [SPEF] [ACTIVITY] [OUTPUT_DIR]
# ACTIVITY is the virus run's SAIF from scripts/power_ratio.sh.
set arguments [split [string trim $::env(IR_MAPS_ARGS)]]
set results build/flow/results/ihp-sg13g2/fsa_chip/base
set defaults [list $results/6_final.odb $results/6_final.spef build/checks/power/virus.saif build/checks/ir]
lassign [concat [lrange $arguments 0 3] [lrange $defaults [llength $arguments] end]] database spef activity out
set scale 1.25
set supply 1.2

proc fail {message} {
  puts "IR MAPS FAIL: $message"
  exit 1
}

foreach file [list $database $spef $activity] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out

# Typical corner, as the power figures
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [list $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
               $lib_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
               $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $lib
}
if {[catch {
  read_db $database
  read_sdc constraints/func.sdc
  read_spef $spef
  read_saif -scope power_ratio_top/bench/dut $activity
} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sources: where each core supply pad's strap meets the pad. The solver
# ties a source to the top-layer grid there, or to its nearest top-layer node.
proc pad_sources {rail master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $rail]
  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pad [$inst getBBox]
    set best {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
          continue
        }
        set x0 [expr {max([$wire xMin], [$pad xMin])}]
        set y0 [expr {max([$wire yMin], [$pad yMin])}]
        set x1 [expr {min([$wire xMax], [$pad xMax])}]
        set y1 [expr {min([$wire yMax], [$pad yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          set size [expr {min($x1 - $x0, $y1 - $y0)}]
          if {$best eq "" || $size > [lindex $best 2]} {
            set best [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {double($size) / $dbu}]]
          }
        }
      }
    }
    if {$best eq ""} {
      fail "pad [$inst getName] has no $rail strap"
    }
    lappend sources [list [$inst getName] {*}$best]
  }
  return $sources
}

# Static drop is linear in the load current, so the map at the virus power
# is scaled by 1.25 rather than solved again.
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {!($total > 0.0)} {
  fail "no power from the activity in $activity"
}
puts [format "virus power %.2f mW, pads included; maps at 1.25 times it" [expr {$total * 1e3}]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach {rail master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set sources [pad_sources $rail $master]
  if {[llength $sources] != 6} {
    fail "[llength $sources] $master pads found, 6 expected"
  }
  set vsrc [open $out/$rail.vsrc w]
  foreach source $sources {
    lassign $source name x y size
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$rail eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  if {[catch {analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.solved.csv} message]} {
    fail $message
  }

  # Hand-off map: the drop in mV at every cell's supply pin
  set input [open $out/$rail.solved.csv]
  set output [open $out/$rail.csv w]
  puts $output "instance,pin,layer,x_um,y_um,drop_mv"
  set worst 0.0
  set worst_at ""
  set pins 0
  if {[gets $input header] < 0 || ![string match Instance,* $header]} {
    fail "unexpected header in $out/$rail.solved.csv"
  }
  while {[gets $input line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    if {![string is double -strict $voltage]} {
      fail "unparsed line in $out/$rail.solved.csv: $line"
    }
    set drop [expr {$scale * 1000.0 * ($rail eq "VDD" ? $supply - $voltage : $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst at ($x, $y)"
    }
    puts $output [format "%s,%s,%s,%s,%s,%.3f" $inst $pin $layer $x $y $drop]
    incr pins
  }
  close $input
  close $output
  if {$pins == 0} {
    fail "no supply pins in the $rail solution"
  }
  puts [format "%s: %d supply pins, worst drop %.2f mV at %.2f times the virus power, at %s; map in %s" \
          $rail $pins $worst $scale $worst_at $out/$rail.csv]
}
puts "IR MAPS DONE"
