# Power grid, fed only from the twelve core supply pads
#
# TopMetal2 carries the ring's horizontal sides and a horizontal mesh over the
# whole core, the keep-out included. TopMetal1 carries the vertical sides and
# a vertical mesh outside the keep-out. Metal1 rails reach TopMetal1 through
# via stacks, and Metal5 straps cross the SRAMs' Metal4 supply stripes.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -spacing 6.0 -offset 20.0 \
  -extend_to_core_ring

# pdngen straps the ring to the pad bus at every east and west pad, on
# TopMetal2 across the ring, and cuts back any mesh stripe whose end meets a
# strap of the other net; over the keep-out that left two stripes of ten. So
# the horizontal mesh takes the pad pitch, each pair placed between the
# straps of one pad, 65 um above its lower end. The two 10 um stripes of a
# pair run across the whole core side by side, so they lie 5.0 um apart
# (the kit's recommended rule TM2.bR: 5.0 um beside a TopMetal2 line wider
# than 5.0 um over a parallel run of more than 50 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_row [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
set pad_pitch [expr {round(([[$block getDieArea] dy] / double($dbu) - 2 * $pad_row) / 22 / 0.005) * 0.005}]
set first_pad [expr {$pad_row + round(0.5 * $pad_pitch - 40)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set mesh_offset [expr {fmod($first_pad + 65 - $core_y + 10 * $pad_pitch, $pad_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch $pad_pitch -spacing 5.0 \
  -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply stripes, up to TopMetal1
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -spacing 9.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
