#!/bin/sh
# Clock insertion delay and skew of a routed fsa_chip database, per clock and group \
exec env CLOCK_SKEW_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

# Usage: scripts/clock_skew.tcl [DATABASE] [SDC] [SPEF] [CORNER] [OUTPUT_DIR]
# Without a SPEF the routed wires are extracted here. CORNER is slow, typ or fast.
set arguments [split [string trim $::env(CLOCK_SKEW_ARGS)]]
set results build/flow/results/ihp-sg13g2/fsa_chip/base
set database [lindex [concat $arguments $results/6_final.odb] 0]
set sdc [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "constraints/func.sdc"}]
set spef [expr {[llength $arguments] > 2 ? [lindex $arguments 2] : ""}]
set corner [expr {[llength $arguments] > 3 ? [lindex $arguments 3] : "slow"}]
set out [expr {[llength $arguments] > 4 ? [lindex $arguments 4] : "build/checks/clock"}]

proc fail {message} {
  puts "CLOCK SKEW FAIL: $message"
  exit 1
}

# Libraries of the corner
source [file join [file dirname [info script]] liberty_dirs.tcl]
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set io_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
foreach lib [list $cell_dir/sg13g2_stdcell_$cell_suffix.lib $io_dir/sg13g2_io_$io_suffix.lib \
               $macro_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$suffix.lib \
               $macro_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$suffix.lib \
               $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$suffix.lib] {
  if {[catch {read_liberty $lib} message]} {
    fail $message
  }
}
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[catch {read_db $database} message]} {
  fail $message
}
if {[catch {read_sdc $sdc} message]} {
  fail $message
}
set block [ord::get_db_block]

# Every register's clock net must carry routed wires
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set leaf_nets [get_full_name $net] $net
  }
}
set unrouted {}
dict for {name net} $leaf_nets {
  if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] of [dict size $leaf_nets] clock leaf nets have no routed wires, first [lindex $unrouted 0]"
}

# Parasitics of the routed wires
if {$spef eq ""} {
  file mkdir $out
  set spef $out/[file rootname [file tail $database]].spef
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules} message]} {
    fail $message
  }
  write_spef $spef
}
if {[catch {read_spef $spef} message]} {
  fail $message
}
set_propagated_clock $clocks

# Port registers: the first register behind an input and the last before an
# output. Clock, reset and test ports reach every register and are left out.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(core_clk|nand_clk|spi_sck|rst_n|test_mode|scan_en|scan_in.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_out}]
set at_ports {}
set ends [find_timing_paths -from [get_ports $data_inputs] -path_delay max -unconstrained \
            -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  foreach cell [get_cells -of_objects $pin] {
    dict set at_ports [get_full_name $cell] 1
  }
}
set ends [find_timing_paths -to [get_ports $data_outputs] -path_delay max -unconstrained \
            -group_path_count 1000000 -endpoint_path_count 10000 -unique_paths_to_endpoint]
foreach end $ends {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  foreach cell [get_cells -of_objects $start] {
    dict set at_ports [get_full_name $cell] 1
  }
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

# Insertion delay from the clock's rising source edge to each sink. That
# edge reaches a sink behind an inverter as a falling one, and the other
# transition comes half a period later, so the earlier of the two is taken.
puts [format "%-9s %-15s %6s %9s %9s %9s %9s" clock group sinks min_ns mean_ns max_ns skew_ns]
foreach clock $clocks {
  set clock_name [get_name $clock]
  set groups {registers {} macros {} port_registers {}}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    foreach arrival $arrivals {
      if {![string is double -strict $arrival] || $arrival > 1e9} {
        fail "no clock arrival at [get_full_name $pin]"
      }
    }
    set latency [tcl::mathfunc::min {*}$arrivals]
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict lappend groups macros $latency
    } else {
      dict lappend groups registers $latency
      if {[dict exists $at_ports [get_full_name $cell]]} {
        dict lappend groups port_registers $latency
      }
    }
  }
  if {[llength [dict get $groups registers]] == 0} {
    fail "clock $clock_name reaches no register"
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      puts [format "%-9s %-15s %6d" $clock_name $group 0]
      continue
    }
    lassign [summary $values] count low mean high spread
    puts [format "%-9s %-15s %6d %9.3f %9.3f %9.3f %9.3f" $clock_name $group $count $low $mean $high $spread]
    dict set means $clock_name $group $mean
  }
}

if {[dict exists $means core_clk macros]} {
  puts [format "core_clk macro lead over the registers: %.3f ns (mean)" \
          [expr {[dict get $means core_clk registers] - [dict get $means core_clk macros]}]]
}
puts "CLOCK SKEW DONE"
