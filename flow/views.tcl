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
file mkdir $build_dir/views
set slew_file $build_dir/views/input_slews_$corner.tcl

# first session: the slew that each SDC driver gives at its input
if {$::env(VIEW_PASS) eq "slews"} {
  read_mode func
  set_propagated_clock [all_clocks]
  set out [open $slew_file w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $out "set_input_transition -rise [get_property $port slew_max_rise] \[get_ports {$name}\]"
    puts $out "set_input_transition -fall [get_property $port slew_max_fall] \[get_ports {$name}\]"
  }
  close $out
  exit
}

# The view's arcs start and end at the pins. The drivers are replaced by their
# slews and the loads are left out, because write_timing_model would otherwise
# count them into every arc and the level above adds its own again.
rename ::set_driving_cell ::sdc_driving_cell
rename ::set_load ::sdc_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
read_mode func
rename ::set_driving_cell {}
rename ::set_load {}
rename ::sdc_driving_cell ::set_driving_cell
rename ::sdc_load ::set_load
set_propagated_clock [all_clocks]
source $slew_file

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  write_verilog $build_dir/views/$design.v
  write_sdc -no_timestamp $build_dir/views/$design.sdc
  file copy -force $build_dir/final.spef $build_dir/views/$design.spef
  file copy -force $build_dir/final.gds $build_dir/views/$design.gds
}
