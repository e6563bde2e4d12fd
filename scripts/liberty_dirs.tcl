# Liberty folders of a level: the flow platform's copies for the main level,
# the kit's own views for the ECO level (CHECK_LIBRARIES=kit). The spare
# SRAM's views come from the kit at both. Sets cell_dir, io_dir, macro_dir
# (page and queue SRAMs), sram_dir (spare SRAM) and library_source.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $kit_dir/sg13g2_sram/lib
set library_source [expr {[info exists ::env(CHECK_LIBRARIES)] ? $::env(CHECK_LIBRARIES) : "platform"}]
if {$library_source eq "kit"} {
  set cell_dir $kit_dir/sg13g2_stdcell/lib
  set io_dir $kit_dir/sg13g2_io/lib
  set macro_dir $sram_dir
} elseif {$library_source eq "platform"} {
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set io_dir $cell_dir
  set macro_dir $cell_dir
} else {
  error "CHECK_LIBRARIES is $library_source, not kit or platform"
}
