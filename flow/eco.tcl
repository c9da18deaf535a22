source flow/setup.tcl
source flow/reports.tcl

# a repair round on the final database, timed with sign-off's own parasitics
open_stage final
set ::clock_tree_built 1
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set block [ord::get_db_block]

# only new and resized cells may move
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires and are routed again
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/eco_drc.rpt
filler_placement $fill_cells
global_connect

save_stage eco
write_def $build_dir/eco.def
report_stage eco
