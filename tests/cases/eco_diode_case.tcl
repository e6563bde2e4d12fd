#!/bin/sh
# The ECO passes' diode step, run twice as pass 3 on a routed database \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

# Usage: tests/cases/eco_diode_case.tcl ROUTED_DATABASE OUTPUT_DIR
lassign [split [string trim $::env(CASE_ARGS)]] database out
file mkdir $out
source [file join [file dirname [file normalize [info script]]] .. .. flow antenna_diodes.tcl]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco3_diode

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# The next drive strength of a cell's function, or NULL
proc stronger_master {master} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> function drive]} {
    return NULL
  }
  foreach size {2 4 8 16} {
    set other [[ord::get_db] findMaster ${function}_$size]
    if {$size > $drive && $other ne "NULL"} {
      return $other
    }
  }
  return NULL
}

# Three routed nets, each with an input pin on a cell that has a stronger size
set nets {}
foreach inst [$block getInsts] {
  if {[stronger_master [$inst getMaster]] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && [$net getWire] ne "NULL" && [$net getName] ni $nets} {
      lappend nets [$net getName]
      break
    }
  }
  if {[llength $nets] == 3} {
    break
  }
}
if {[llength $nets] < 3} {
  fail "found [llength $nets] routed nets with a resizable load, 3 needed"
}

# Every gate pin on those nets goes over the ratio: each routing layer's
# cumulative area ratio is lowered to 0.01 in this session only
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
    [$layer getDefaultAntennaRule] setCAR 0.01
  }
}

# The check's report of the three nets, and the pins over the ratio in it
# (instance, pin) as the case reads it
proc antenna_report {nets file} {
  set report [open $file w]
  foreach net $nets {
    check_antennas -net $net -report_file $file.net
    set part [open $file.net]
    puts -nonewline $report [read $part]
    close $part
  }
  close $report
  file delete $file.net
  set report [open $file]
  set lines [split [read $report] "\n"]
  close $report
  set listed {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      lappend listed $pin
      set pin ""
    }
  }
  return $listed
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The diode step, then one new diode for each listed pin, in the order of the
# list, at the origin of the pin's cell and on the pin's net
proc run_diode_step {label pins listed prefix} {
  set block [ord::get_db_block]
  set before [instance_names]
  if {[catch {place_antenna_diodes $pins $prefix} placed]} {
    fail "$label: the diode step stopped: $placed"
  }
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      if {![regexp "^${prefix}_(\\d+)\$" [$inst getName] -> number]} {
        fail "$label: the step made [$inst getName], which is not a diode name"
      }
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  if {[llength $diodes] != [llength $listed] || $placed != [llength $listed]} {
    fail "$label: [llength $listed] pins listed, [llength $diodes] new diodes, $placed reported"
  }
  foreach pin $listed entry $diodes {
    lassign $pin inst_name pin_name
    set diode [lindex $entry 1]
    set inst [$block findInst $inst_name]
    set net [[$inst findITerm $pin_name] getNet]
    set diode_net [[$diode findITerm A] getNet]
    set box [$inst getBBox]
    if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} {
      fail "$label: [$diode getName] is a [[$diode getMaster] getName]"
    }
    if {$diode_net eq "NULL" || $diode_net ne $net} {
      fail "$label: [$diode getName] for $inst_name/$pin_name is on\
        [expr {$diode_net eq "NULL" ? "no net" : [$diode_net getName]}], not on [$net getName]"
    }
    if {[$diode getLocation] ne [list [$box xMin] [$box yMin]]} {
      fail "$label: [$diode getName] is at [$diode getLocation], not at $inst_name's origin"
    }
  }
  puts "$label: [llength $diodes] diodes, [[lindex $diodes 0 1] getName] to\
    [[lindex $diodes end 1] getName], each on its pin's net"
}

# First run, with one listed cell resized between the listing and the
# diodes, as the repair can resize it
set listed [antenna_report $nets $out/antennas_first.log]
if {[catch {pins_over_ratio $out/antennas_first.log} pins]} {
  fail "the listing stopped: $pins"
}
if {[llength $listed] == 0} {
  fail "the check listed no pin on [join $nets {, }]"
}
puts "listed [llength $listed] gate pins on [join $nets {, }]"
foreach pin $listed {
  set inst [$block findInst [lindex $pin 0]]
  set master [$inst getMaster]
  set stronger [stronger_master $master]
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
    if {[$inst getMaster] ne $stronger} {
      fail "[$inst getName] could not be resized to [$stronger getName]"
    }
    puts "resized [$inst getName] from [$master getName] to [$stronger getName]"
    break
  }
}
if {$stronger eq "NULL"} {
  fail "no listed cell has a stronger size"
}
run_diode_step "first run" $pins $listed $prefix

# The same pass again on what the first run left, as when the main level's
# passes were tried on the release database. The first run's diode names are
# taken then.
set listed [antenna_report $nets $out/antennas_second.log]
if {[catch {pins_over_ratio $out/antennas_second.log} pins]} {
  fail "the second listing stopped: $pins"
}
if {[llength $listed] == 0} {
  fail "the check listed no pin on the second run"
}
run_diode_step "second run" $pins $listed $prefix
puts "PASS: every listed pin got its diode on its net in both runs"
