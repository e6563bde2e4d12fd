# Worst setup (slow corner) and hold (fast corner) slack by class of path,
# in one mode, on a routed database with a typical SPEF that is scaled per
# corner as sign-off scales it, or on a placed one with the flow's estimates
# (CLASSES_SPEF=placement, ideal clocks), or on a database after the clock
# step with global routes made here (CLASSES_SPEF=global_route, which also
# needs the level's GLOBAL_ROUTE_METAL2_ADJUSTMENT and GLOBAL_ROUTE_METAL5_ADJUSTMENT
# from its flow settings):
#   CLASSES_DB=X.odb CLASSES_SPEF=X.spef CLASSES_MODE=func CHECK_LIBRARIES=kit|platform \
#     openroad -no_init -no_splash -exit scripts/timing_classes.tcl

source [file join [file dirname [info script]] liberty_dirs.tcl]

# Corners and their Liberty
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names stdcell io sram scale
  foreach file [list $cell_dir/$stdcell.lib $io_dir/$io.lib \
                  $macro_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib $macro_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram.lib \
                  $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(CLASSES_DB)

set ::env(SIGNOFF_MODE) $::env(CLASSES_MODE)
read_sdc constraints/$::env(CLASSES_MODE).sdc
if {$::env(CLASSES_SPEF) ne "placement"} {
  set_propagated_clock [all_clocks]
}

# Capacitance scale per corner in a copy of the SPEF
set spef $::env(CLASSES_SPEF)
if {$spef eq "placement"} {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  set corners {}
} elseif {$spef eq "global_route"} {
  source flow/layer_rc.tcl
  source flow/route_layers.tcl
  global_route -congestion_iterations 20 -allow_congestion
  estimate_parasitics -global_routing
  set corners {}
}
dict for {corner names} $corners {
  set scale [lindex $names 3]
  set copy [file rootname $spef].$corner.[pid].spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy} found] || $found != 1} {
    error "$copy: the capacitance unit line was not rewritten"
  }
  read_spef -corner $corner $copy
  file delete $copy
}

# Path classes by their start and end pins
set registers [all_registers -edge_triggered]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set gate_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
set data_pins [all_registers -data_pins]
set reset_pins [get_pins -of_objects $registers -filter "name == RESET_B"]
set register_data [get_pins -of_objects $registers -filter "direction == input && name != CLK && name != RESET_B"]
set classes [list \
  "register to register" [list -from [all_registers -clock_pins] -to $register_data] \
  "reset recovery" [list -to $reset_pins] \
  "SRAM read" [list -from [get_pins -of_objects $sram_cells -filter "name =~ A_CLK"]] \
  "into SRAM" [list -to [get_pins -of_objects $sram_cells -filter "direction == input && name !~ A_CLK"]] \
  "clock gate enable" [list -to [get_pins -of_objects $gate_cells -filter "direction == input && name !~ CLK"]] \
  "input port" [list -from [all_inputs]] \
  "output port" [list -to [all_outputs]]]

# A search frees the paths of the one before, so each is read at once
proc worst {delay corner arguments} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    return [list none -]
  }
  set path [lindex $paths 0]
  return [list [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

foreach {label arguments} $classes {
  lassign [worst max slow $arguments] setup_slack setup_end
  lassign [worst min fast $arguments] hold_slack hold_end
  puts [format "CLASS %s | %s | setup %s slow at %s | hold %s fast at %s" $::env(CLASSES_MODE) $label \
    $setup_slack $setup_end $hold_slack $hold_end]
}
