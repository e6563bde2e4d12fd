# Clock tree, second session: the SRAM branch, the register tree's delay
# and timing repair. The tree builder stops with CTS-0065 when it runs twice
# in one session, so this step reads the tree builder's database again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Macro clock branch
#
# The tree builder hangs the SRAM clock pins on the leaves of the register
# tree, where they arrive about 0.5 ns before the registers. They move to a
# branch of their own from the clock pad, which reaches them about 1 ns ahead
# of the register leaves: the SRAM read (6.5 ns clock to output) needs the
# time, and the lead covers the 1.05 ns input hold of A_DIN and A_BM.
set block [ord::get_db_block]
set clock_pad_net NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set clock_pad_net [[$pad findITerm p2c] getNet]
  }
}
if {$clock_pad_net eq "NULL"} {
  utl::error FLW 801 "no core_clk pad"
}

set macro_net [odb::dbNet_create $block clknet_macro_root]
$macro_net setSigType CLOCK
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macro_root]
[$macro_root findITerm A] connect $clock_pad_net
[$macro_root findITerm X] connect $macro_net

# The branch starts beside the register tree's first buffer
foreach iterm [$clock_pad_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $macro_root} {
    lassign [[$iterm getInst] getLocation] x y
  }
}
$macro_root setLocation $x $y
$macro_root setPlacementStatus PLACED

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $macro_net
    incr moved
  }
}
utl::info FLW 802 "$moved SRAM clock pins moved to clknet_macro_root"

clock_tree_synthesis -clk_nets clknet_macro_root -sink_clustering_enable -sink_clustering_size 4 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -buf_list $::env(CTS_BUFFERS) \
  -root_buf sg13g2_buf_16 -apply_ndr none
global_connect
detailed_placement

# Leaves across the SRAM rows (CLOCK_LEAVES = 0 leaves the tree builder's
# leaves as they are, for a comparison run)
if {$::env(CLOCK_LEAVES)} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
}

# Gated and free registers
#
# The tree builder puts the clock gates on the same early tree as the SRAMs,
# so registers behind a gate arrive about 0.4 ns after the free ones on the
# register tree. Buffers ahead of the register tree's root close that gap,
# which also brings the SRAM lead on the core clock to about 1 ns.
proc clock_pad_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 803 "no pad on $port"
}

# Whether a clock net lies behind a clock gate, memoized per net
proc behind_gate {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} {
    return [dict get $gated_nets $name]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      set gated 1
    } elseif {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
      set gated [behind_gate [[$driver findITerm A] getNet]]
    }
  }
  dict set gated_nets $name $gated
  return $gated
}

# Mean arrival of the free and the gated registers of a clock, in ns
proc register_means {clock} {
  global gated_nets
  set gated_nets [dict create]
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set gated [behind_gate [[sta::sta_to_db_pin $pin] getNet]]
    lset sums $gated [expr {[lindex $sums $gated] + [get_property $pin arrival_max_rise]}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0])}] \
    [expr {[lindex $sums 1] / max(1, [lindex $counts 1])}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {core_clk nand_clk} {
  # The register tree's first buffer, behind any repeaters from the pad
  set nets [list [clock_pad_net $clock]]
  set tree_root ""
  for {set depth 0} {$depth < 4 && $tree_root eq ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        if {[string match clkbuf_regs_* [$inst getName]]} {
          set tree_root $iterm
        } elseif {[$inst getName] ne "clkbuf_macro_root"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  if {$tree_root eq ""} {
    utl::error FLW 804 "no register tree under the $clock pad"
  }
  set inserted 0
  lassign [register_means $clock] free gated
  utl::info FLW 805 [format "%s: free registers %.3f ns, gated %.3f ns" $clock $free $gated]
  while {$gated - $free > 0.06 && $inserted < 8} {
    set net [$tree_root getNet]
    lassign [[$tree_root getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -load_pins [list [[$tree_root getInst] getName]/A] \
      -buffer_cell sg13g2_buf_4 -buffer_name clkbuf_delay_${clock}_$inserted \
      -net_name clknet_delay_${clock}_$inserted -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr inserted
    estimate_parasitics -placement
    lassign [register_means $clock] free gated
    utl::info FLW 805 [format "%s: free registers %.3f ns, gated %.3f ns" $clock $free $gated]
  }
  utl::info FLW 806 "$clock: $inserted buffers ahead of the register tree"
}
detailed_placement

source [file join [file dirname [info script]] clock_slew.tcl]

# Port budgets follow the tree, so the constraints are read again with the
# tree built before timing repair
set ::clock_tree_built 1
read_sdc $::env(FSA_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] gate_skew.tcl]
estimate_parasitics -placement
repair_timing_helper

# Input hold at the pads
#
# The target inputs are timed against the core clock's pin with no hold
# allowance, and the register tree reaches their synchronizers 1.6 ns after
# the pin at the fast corner. The channel inputs have none either in scan
# shift, where the NAND tree reaches their registers about 2 ns after the pin
# (route6: -2.18 ns at the slow corner). The resizer stops after three delay
# cells on these pad nets (-1.14 ns left in route5), so delay cells go in
# behind each pad here, one at a time, while its loads keep 0.8 ns of setup
# slack.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_cells 0
foreach port [get_ports {tgt_ale tgt_ce_n tgt_cle tgt_re_n tgt_we_n tgt_wp_n tgt_dq[*] ch0_dq[*] ch0_rb_n[*] ch1_dq[*] ch1_rb_n[*]}] {
  set pad_net NULL
  foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set pad_net [[$pad findITerm p2c] getNet]
    }
  }
  if {$pad_net eq "NULL"} {
    utl::error FLW 807 "no pad on [get_full_name $port]"
  }
  set name [string map {[ _ ] {}} [get_full_name $port]]
  for {set count 0} {$count < 12} {incr count} {
    set loads [get_pins -of_objects [get_nets [$pad_net getName]] -filter "direction == input"]
    set hold 1e9
    set setup 1e9
    set x 0
    set y 0
    foreach load $loads {
      set hold [expr {min($hold, [get_property $load slack_min])}]
      set setup [expr {min($setup, [get_property $load slack_max])}]
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
      set x [expr {$x + double($load_x) / $dbu / [llength $loads]}]
      set y [expr {$y + double($load_y) / $dbu / [llength $loads]}]
    }
    if {$hold >= $::env(HOLD_SLACK_MARGIN) || $setup < 0.8} {
      break
    }
    insert_buffer -net [$pad_net getName] -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name hold_${name}_$count -net_name hold_net_${name}_$count -location [list $x $y]
    incr delay_cells
  }
  utl::info FLW 808 [format "%s: %d delay cells, hold %.3f ns, setup %.3f ns" [get_full_name $port] $count $hold $setup]
}
utl::info FLW 809 "$delay_cells delay cells behind the input pads"
detailed_placement
check_placement -verbose

# Hold buffers and the tree's delay buffers on the supplies
global_connect

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
