source flow/setup.tcl
source flow/reports.tcl

open_stage route
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# fill every row, decaps first
set fillers {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# A net that shares its name with an instance can't be read back from the
# written netlist, and the extractor drops its parasitics, so it takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# the extraction below drops the router's patches, so the database is written first
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# The report times the extracted wires, with the budgets' reference pin chosen on them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_extraction $build_dir/final.spef
read_mode func
report_stage final
