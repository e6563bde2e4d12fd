# Read-back of the hand-off netlist, the SPEF of every corner and one mode's
# SDC together in OpenSTA, with the kit's Liberty of each corner:
#   READBACK_DIR=build/handoff READBACK_MODE=func sta -no_init -no_splash -exit scripts/handoff_readback.tcl
# Prints one PASS or FAIL line per view; any warning while reading fails it.

set handoff [file normalize $::env(READBACK_DIR)]
set mode $::env(READBACK_MODE)

proc verdict {view problems figures} {
  set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
  puts "$result $view ($::mode): [join [concat $problems $figures] {; }]"
}

# Runs a script with its messages held back, and returns the Tcl error and
# the tool's warnings and errors, the first three of them written out
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  set problems {}
  if {$failed} {
    lappend problems "stopped: $message"
  }
  if {[llength $messages]} {
    lappend problems "warnings [llength $messages], first: [join [lrange $messages 0 2] { | }]"
  }
  return $problems
}

# Liberty per corner, as the level's flow reads it. The main level reads the
# flow platform's standard cells, pads and page and queue SRAMs and the
# kit's spare SRAM; the ECO level (CHECK_LIBRARIES=kit) reads all of them
# from the kit. The kit has its fast SRAM views at -55 C only.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[catch {source [file join [file dirname [info script]] liberty_dirs.tcl]} message]} {
  puts "FAIL liberty ($mode): $message"
  exit 1
}
define_corners {*}[dict keys $corners]
set libraries 0
set problems [captured {
  dict for {corner names} $corners {
    lassign $names stdcell io sram
    set files [list $cell_dir/$stdcell.lib $io_dir/$io.lib \
      $macro_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib $macro_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram.lib \
      $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib]
    foreach file $files {
      read_liberty -corner $corner $file
      incr libraries
    }
  }
}]
verdict liberty $problems [list "$libraries files from the $library_source over [dict size $corners] corners"]

# Netlist
set problems [captured {
  read_verilog $handoff/fsa_chip.v
  link_design fsa_chip
}]
if {[llength $problems] == 0} {
  set cells [get_cells *]
  set scan [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
  set diodes [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  set figures [list "[llength $cells] cells ([llength $scan] scan flops, [llength $macros] SRAMs,\
    [llength $diodes] antenna diodes)" "[llength [get_nets *]] nets" "[llength [get_ports *]] ports"]
  if {[llength $scan] == 0} {
    lappend problems "no scan flops"
  }
} else {
  set figures {}
}
verdict netlist $problems $figures
if {[llength $problems]} {
  exit 1
}

# Constraints of the mode
set problems [captured {
  read_sdc $handoff/sdc/fsa_chip_$mode.sdc
}]
verdict sdc_$mode $problems [list "[llength [all_clocks]] clocks"]

# A driver without parasitics passes only where nothing can carry them: an
# output left unconnected (the tree's dummy loads), or the net between a
# port and its pad cell's pad pin, which is the bond pad itself and has no
# wire
proc exempt {name} {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    set net [get_nets -quiet $name]
    if {$port eq "" || $net eq "" || [get_ports -quiet -of_objects $net] ne $port} {
      return ""
    }
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return ""
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      return unconnected
    }
    if {[get_ports -quiet -of_objects $net] eq ""} {
      return ""
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_IOPad* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "pad"} {
      return ""
    }
  }
  return pad
}

# Parasitics of every corner
foreach corner [dict keys $corners] {
  set spef $handoff/fsa_chip_$corner.spef
  set problems [captured {
    read_spef -corner $corner $spef
  }]
  set scene [get_scenes $corner]
  set wire 0.0
  foreach net [get_nets *] {
    set wire [expr {$wire + [$net wire_capacitance $scene max]}]
  }
  if {!($wire > 0.0)} {
    lappend problems "no wire capacitance reaches the $corner corner"
  }
  if {[catch {exec grep -c {^\*D_NET} $spef} records]} {
    set records 0
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [split [sta::redirect_string_end] \n]

  set section ""
  set missing 0
  set partial 0
  set unparsed 0
  set counts {unconnected 0 pad 0}
  set named {}
  set cut {}
  foreach line $report {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      set missing $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      set kind [exempt $driver]
      if {$kind eq ""} {
        lappend named $driver
      } else {
        dict incr counts $kind
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend cut $driver
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      incr unparsed
    }
  }
  if {$section eq "" || $unparsed} {
    lappend problems "annotation report not read ($unparsed lines unparsed)"
  }
  if {[llength $named]} {
    lappend problems "other drivers without parasitics [llength $named], first: [join [lrange $named 0 4] {, }]"
  }
  if {$partial} {
    lappend problems "drivers with loads cut off from their parasitics $partial, first: [join [lrange $cut 0 4] {, }]"
  }
  verdict spef_$corner $problems [list "$records nets in the SPEF" [format "%.1f pF of wire" [expr {$wire * 1e12}]] \
    "drivers without parasitics $missing ([dict get $counts unconnected] unconnected outputs,\
     [dict get $counts pad] on port to pad nets)" "partially annotated $partial"]
}

# Timing as read, for comparison with sign-off's figures
set_propagated_clock [all_clocks]
set slacks {}
foreach corner [dict keys $corners] {
  lappend slacks [format "%s setup %.3f hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts "INFO timing ($mode): [join $slacks {, }]"
