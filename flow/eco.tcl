source flow/setup.tcl
source flow/reports.tcl

# a repair round on the final database, timed with sign-off's own parasitics
open_stage final
set ::clock_tree_built 1
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement

# nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
set fillers {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

save_stage eco
write_def $build_dir/eco.def
report_stage eco
