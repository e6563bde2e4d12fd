# Scan chains stitched by placement
#
# Chains 0 to 2 hold the core domain in balanced lengths, each a serpentine
# over its own vertical strip of the core, entering and leaving at the north
# edge beside the scan pads. Chain 3 holds any falling-edge flops, then the
# NAND domain, then the SPI domain behind a lockup latch. No chain, and no
# NAND part before the latch, ends on a synchronizer's first stage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Core-side pad pin of a top-level port
proc pad_pin {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 401 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  utl::error FLW 402 "no pad on port $port"
}

# Net on an instance pin, made if the pin is open
proc pin_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    $iterm connect [odb::dbNet_create [ord::get_db_block] [string map {\\ {} . _ [ _ ] _} $name]]
  }
  return [$iterm getNet]
}

# Scan flops by clock and edge
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set domain_of {}
foreach clock {core_clk nand_clk spi_sck} {
  foreach edge {rise fall} {
    foreach cell [all_registers -edge_triggered -${edge}_clock [get_clocks $clock] -cells] {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] [list $clock $edge]
    }
  }
}
set groups {}
foreach name $scan_flops {
  if {![dict exists $domain_of $name]} {
    utl::error FLW 403 "scan flop $name has no clock"
  }
  lassign [dict get $domain_of $name] clock edge
  set group [expr {$edge eq "fall" ? "falling" : $clock}]
  dict lappend groups $group [$block findInst $name]
}
foreach group {core_clk nand_clk spi_sck falling} {
  if {![dict exists $groups $group]} {
    dict set groups $group {}
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over an even number of columns: down the first, up the next
proc serpentine {insts columns} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min + 1)}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach inst $insts x $xs {
      if {min($columns - 1, int(double($x - $x_min) * $columns / $width)) == $column} {
        lappend members [list [lindex [centre $inst] 1] $inst]
      }
    }
    set order [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer -index 0 $order $members] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

# Nearest neighbour from a start point
proc nearest_order {insts start} {
  set left $insts
  set ordered {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set left [lreplace $left $best $best]
    lassign [centre $inst] x y
  }
  return $ordered
}

# Chains 0 to 2: three vertical strips of equal flop count
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} [dict get $groups core_clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * $count / 3}]
  set last [expr {($chain + 1) * $count / 3 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] 12]
}

# Chain 3: falling-edge flops, NAND domain, lockup latch, SPI domain
set start [centre [[pad_pin {scan_in[3]} p2c] getInst]]
set head [nearest_order [dict get $groups falling] $start]
if {[llength $head]} {
  set start [centre [lindex $head end]]
}
# The last flop of a chain drives the scan output and the last NAND flop of
# chain 3 the lockup latch, neither through a held scan mux, so neither may
# be a synchronizer's first stage: the nearest other flop takes its place
proc no_stage_at_end {flops} {
  set tail [expr {[llength $flops] - 1}]
  while {$tail > 0 && [string match *stage1* [[lindex $flops $tail] getName]]} {
    incr tail -1
  }
  if {$tail < [llength $flops] - 1} {
    set moved [lindex $flops $tail]
    set flops [concat [lreplace $flops $tail $tail] [list $moved]]
  }
  if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
    utl::error FLW 404 "every flop of a chain or chain part is a synchronizer's first stage"
  }
  return $flops
}

set nand [no_stage_at_end [nearest_order [dict get $groups nand_clk] $start]]
if {[llength $nand]} {
  set start [centre [lindex $nand end]]
}
set spi [nearest_order [dict get $groups spi_sck] $start]
lappend chains [concat $head $nand $spi]

set stitched [lmap chain $chains {no_stage_at_end $chain}]

# Stitch
set scan_enable [pin_net [pad_pin scan_en p2c]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $stitched {
  set previous [pin_net [pad_pin scan_in\[$index\] p2c]]
  set previous_domain ""
  set length 0
  foreach inst $chain {
    set domain [lindex [dict get $domain_of [$inst getName]] 0]
    if {$previous_domain eq "nand_clk" && $domain eq "spi_sck"} {
      # Lockup latch, transparent while the NAND clock is low
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$index]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$index]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [pin_net [$tie findITerm L_HI]]
      lassign [centre $last_flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set previous [pin_net [$latch findITerm Q]]
      puts $report "lockup [$latch getName]"
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [pin_net [$inst findITerm Q]]
    set previous_domain $domain
    set last_flop $inst
    puts $report "$index [$inst getName]"
    incr length
  }

  # The scan output pad leaves its tie cell for the chain's last flop
  set output [pad_pin scan_out\[$index\] c2p]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $output connect $previous
  utl::info FLW 405 "scan chain $index: $length flops"
  incr index
}
close $report
