source flow/setup.tcl

# one corner a session, so each view keeps its own clock-to-output times
set corner $::env(VIEW_CORNER)
source $platform/liberty_suppressions.tcl
foreach file [concat [cell_libraries $corner $vts] [macro_libraries]] {
  read_liberty $file
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# A driving cell on the clock pin would be counted into every arc of the view.
set_drive 0 [all_inputs]

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  write_verilog $build_dir/views/$design.v
  write_sdc -no_timestamp $build_dir/views/$design.sdc
  file copy -force $build_dir/final.spef $build_dir/views/$design.spef
  file copy -force $build_dir/final.gds $build_dir/views/$design.gds
}
