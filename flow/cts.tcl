source flow/setup.tcl
source flow/reports.tcl
source flow/scan_swap.tcl
source flow/scan_stitch.tcl

open_stage place
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the SRAMs a branch of their own, clocked well ahead
# of the flops. Their clock pins come off before the tree and go onto its leaves after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# trunks: each clock runs from its mid-west pin to a root buffer in the centre channel
set core [$block getCoreArea]
foreach {clock offset} $cts_trunks {
  set net [[$block findBTerm $clock] getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ${clock}_root]
  set trunk [odb::dbNet_create $block ${clock}_trunk]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $trunk
  set x [expr {([$core xMin] + [$core xMax]) / 2 + round($offset * $dbu)}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
}
detailed_placement

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# each SRAM joins the ungated leaf net of its own clock that is driven nearest to its clock pin
set leaves {}
foreach net [$block getNets] {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![is_repeater $driver]} continue
  foreach load [$net getITerms] {
    if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $net [ungated_source $net] [location $driver]
      break
    }
  }
}
foreach {iterm net} $macro_clocks {
  set clock [ungated_source $net]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  foreach {leaf source place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$source eq $clock && $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

# An ICG whose test enable is held at 1 passes no edge in OpenSTA, so shift-mode
# hold is repaired with the test register left free and every gated flop timed.
read_mode shift
unset_case_analysis [get_pins -of_objects [get_nets test_mode_q] -filter "direction == output"]
repair_timing -hold -hold_margin $hold_margin_ps

read_mode func
detailed_placement
check_placement -verbose
global_connect

save_stage cts
report_stage cts
