source flow/setup.tcl
source flow/scan_swap.tcl
set_thread_count $threads

read_physical $vts
read_timing $vts
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

swap_scan_flops

# The outline is fixed since the RTL freeze (specification, derived sizes):
# 3:1 at 52% utilization of the frozen design's cells and the nine SRAMs.
# The sized cell area is kept for the floorplan check's utilization figure.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set inset_x [expr {$core_inset_west + $core_inset_east}]
set inset_y [expr {$core_inset_south + $core_inset_north}]
set core_x0 $core_inset_west
set core_y0 $core_inset_south
set sites [expr {int(floor(($die_width - $inset_x) / $site_width + 1e-6))}]
set rows [expr {2 * int(floor(($die_height - $inset_y) / (2 * $row_height) + 1e-6))}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block sized_cell_area $cell_area
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows $cell_area $macro_area]

source flow/macros.tcl
source flow/pins.tcl

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pdn.tcl

save_stage floorplan
