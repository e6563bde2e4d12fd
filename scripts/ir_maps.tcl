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
source [file join [file dirname [info script]] liberty_dirs.tcl]
foreach lib [list $cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib $io_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $macro_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
               $macro_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances from the kit's technology LEF. The database does
# not hold them: the flow's detailed placement script sources the platform's
# setRC.tcl whatever LAYER_PARASITICS_FILE says, its set_layer_rc rewrites
# the layers in the database (Metal1 1.367 ohm a square for the LEF's 0.135,
# each via 2 ohm a cut for 20), and every later stage keeps those figures.
# Solved with them, the maps read Metal1 rails ten times too resistive and
# the vias ten times too conductive.
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
# A broken copy may stand in, for the failing case (tests/cases/ir_lef_case.sh)
if {[info exists ::env(IR_TECH_LEF)]} {
  set tech_lef $::env(IR_TECH_LEF)
}
if {[catch {open $tech_lef} lef]} {
  fail "cannot read $tech_lef"
}
set kit_ohms [dict create]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?(\S+)\s*;} $line -> - value]} {
    if {![string is double -strict $value]} {
      fail "unparsed resistance of $layer in $tech_lef: $line"
    }
    dict set kit_ohms $layer $value
  }
}
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type ne "ROUTING" && $type ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $kit_ohms $name]} {
    fail "no resistance for $name in $tech_lef"
  }
  puts [format "%s: %.4g ohm in the database, %.4g ohm in the kit's LEF; the kit's is used" \
          $name [$layer getResistance] [dict get $kit_ohms $name]]
  $layer setResistance [dict get $kit_ohms $name]
}

source [file join [file dirname [info script]] pad_feeds.tcl]

# Static drop is linear in the load current, so the map at the virus power
# is scaled by 1.25 rather than solved again.
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {!($total > 0.0)} {
  fail "no power from the activity in $activity"
}

# Pad cells draw their current at the pad, beside the feed, so they are left
# out of the core grid's load.
set pad_power 0.0
foreach inst [get_cells -filter "ref_name =~ sg13g2_IOPad*"] {
  set pad_power [expr {$pad_power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  psm::set_inst_power [sta::sta_to_db_inst $inst] [sta::cmd_scene] 0.0
}
puts [format "virus power %.2f mW, %.2f mW of it in the pads; maps at 1.25 times the core's %.2f mW" \
  [expr {$total * 1e3}] [expr {$pad_power * 1e3}] [expr {($total - $pad_power) * 1e3}]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Sources: the same points as sign-off's, where each core supply pad's
# straps overlap the pad. Each becomes a pin box of the overlap's smaller
# side on the strap's own layer, since the solver feeds a net over its pins.
foreach {rail master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  if {[catch {pad_feeds $rail $master} feeds]} {
    fail $feeds
  }
  set pads [llength [lsort -unique [lmap feed $feeds {lindex $feed 0}]]]
  if {$pads != 6} {
    fail "$pads $master pads found, 6 expected"
  }
  # The net's own pin is the bond pad of one supply pad. The solve feeds
  # at every supply pad instead, so that pin is taken off here (the database
  # is not written back).
  set net [$block findNet $rail]
  foreach port [$net getBTerms] {
    foreach old_pin [$port getBPins] {
      odb::dbBPin_destroy $old_pin
    }
  }
  set pin [odb::dbBPin_create [odb::dbBTerm_create $net ir_feed_$rail]]
  set feed_file [open $out/$rail.feeds w]
  foreach feed $feeds {
    lassign $feed name layer x y size
    set half [expr {round($size * $dbu / 2.0)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
      [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    puts $feed_file [format "%s, %s, %.3f, %.3f, %.3f" $name $layer $x $y $size]
  }
  close $feed_file
  $pin setPlacementStatus FIRM
  if {[catch {analyze_power_grid -net $rail -voltage_file $out/$rail.solved.csv} message]} {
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
# The database that the maps belong to, by content, for the hand-off step
if {[catch {exec sha1sum $database} digest]} {
  fail "cannot hash $database: $digest"
}
set stamp [open $out/database.sha1 w]
puts $stamp [lindex $digest 0]
close $stamp
puts "IR MAPS DONE"
