# Antenna diodes of the ECO passes

# Gate pins over the antenna ratio in a check_antennas report, as instance
# and pin names. The report lists each violating net with every one of its
# gate pins ("Pin: instance/pin (master)"), each followed by its layers,
# where a ratio over the rule ends in "(VIOLATED)".
proc pins_over_ratio {report_file} {
  set block [ord::get_db_block]
  set pins {}
  set pin ""
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*(Net|Pin):} $line]} {
      set pin ""
    }
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::error FLW 1012 "antenna report names $inst_name/$pin_name, which the database does not hold"
      }
      set pin [list $inst_name $pin_name]
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  close $report
  return $pins
}

# One diode at the origin of each listed pin's cell, on the pin's net as the
# repair left it, named prefix_1, prefix_2 and so on in list order. The pins
# are found again by name, because the repair may have changed their cells.
# A number whose name is taken is skipped: a pass run again on a database
# that it has been through finds its own diodes there.
proc place_antenna_diodes {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set number 0
  set placed 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1022 "antenna pin $inst_name/$pin_name is gone or on no net after the repair"
    }
    incr number
    while {[$block findInst ${prefix}_$number] ne "NULL"} {
      incr number
    }
    set box [$inst getBBox]
    set diode [odb::dbInst_create $block $master ${prefix}_$number]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr placed
  }
  return $placed
}
