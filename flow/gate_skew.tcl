# Late clock for clock gates with a late enable
#
# A clock gate takes its clock from high in the tree, about a leaf's depth
# ahead of the registers, so its enable has that much less time than a
# register's D. The scheduler's held-command gates are enabled by the issue
# decision itself, the design's one-cycle loop. In route7 they had 0.43 to
# 0.79 ns of slack after the tree and missed by 0.19 ns after repair at global
# route (0.62 ns lost on the worst), so a gate whose enable has less than
# 0.8 ns here gets a buffer ahead of its clock pin, which moves the gate and
# its registers later by about 0.14 ns. A buffer is added only while the
# paths that those registers launch keep 0.95 ns. Hold repair follows.
set gate_margin 0.8
set gate_buffers 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  set enable [get_pins $name/GATE]
  set gated_clock [get_nets -of_objects [get_pins $name/GCLK]]
  for {set count 0} {$count < 3} {incr count} {
    set slack [get_property $enable slack_max]
    if {$slack >= $gate_margin} {
      break
    }
    # Launch slack of the registers behind the gate and its buffers
    set launch 1e9
    set nets [list [sta::sta_to_db_net $gated_clock]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm X] getNet]
            continue
          }
          foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set launch [expr {min($launch, [get_property $pin slack_max])}]
          }
        }
      }
      set nets $next
    }
    if {$launch < $gate_margin + 0.15} {
      break
    }
    set clock_net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
    set safe [string map {[ _ ] _ . _ / _} $name]
    lassign [[[sta::sta_to_db_pin [get_pins $name/CLK]] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net $clock_net -load_pins [list $name/CLK] -buffer_cell sg13g2_buf_4 \
      -buffer_name clkbuf_gate_${safe}_$count -net_name clknet_gate_${safe}_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr gate_buffers
    estimate_parasitics -placement
  }
  if {$count > 0} {
    utl::info FLW 811 [format "%s: %d clock buffers, enable slack %.3f ns" $name $count [get_property $enable slack_max]]
  }
}
utl::info FLW 812 "$gate_buffers buffers ahead of clock gates with a late enable"
if {$gate_buffers > 0} {
  detailed_placement
}
