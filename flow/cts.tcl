source flow/setup.tcl
source flow/reports.tcl
source flow/scan_swap.tcl
source flow/scan_stitch.tcl

open_stage place
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# The tree builder would give the SRAMs a branch of their own, clocked well ahead
# of the flops. Their clock pins come off before the tree and are fed after it.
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
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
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
  $root setLocation [expr {$centre_x + round($offset * $dbu)}] $centre_y
  $root setPlacementStatus PLACED
}

# The clock gates stay beside their enable logic, which has no slack for a
# longer wire. A stronger gate takes one buffer level out of each gated branch.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $cts_gate_cell]
  }
}
detailed_placement

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  {*}$cts_options
set_propagated_clock [all_clocks]

# ungated leaf buffers by clock
set leaves {}
foreach net [$block getNets] {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![is_repeater $driver]} continue
  foreach load [$net getITerms] {
    if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $driver [ungated_source $net] [location $driver]
      break
    }
  }
}

# Each SRAM clock pin (25 fF, as much as 40 flops) gets two buffers in place of the
# leaf buffer and its parent nearest to it: one beside that parent, fed from the
# same net, and one at the pin. Neither the tree nets nor the pin see a long wire.
foreach {iterm net} $macro_clocks {
  set clock [ungated_source $net]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set nearest_distance 1e12
  foreach {leaf source place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$source eq $clock && $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [driver_inst [[$nearest getFirstInput] getNet]]
  set inst [$iterm getInst]
  set name [regsub -all {\W} [$inst getName] _]
  set master [[ord::get_db] findMaster $cts_macro_buffer]

  set feed [odb::dbInst_create $block $master clkbuf_feed_$name]
  set feed_net [odb::dbNet_create $block clknet_feed_$name]
  [$feed findITerm A] connect [[$parent getFirstInput] getNet]
  [$feed findITerm Y] connect $feed_net
  lassign [location $parent] feed_x feed_y
  $feed setLocation $feed_x [expr {$feed_y + $row_height}]
  $feed setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $master clkbuf_pin_$name]
  set pin_net [odb::dbNet_create $block clknet_pin_$name]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  set macro_box [$inst getBBox]
  if {$x < $centre_x} {
    set buffer_x [expr {[$macro_box xMax] + round(2 * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - round(3 * $dbu)}]
  }
  $buffer setLocation $buffer_x [expr {min($y, [$core yMax] - 2 * $row_height)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed beside %s, %.1f um from the pin" [$inst getName] [$parent getName] \
    [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]]
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Sinks that the builder left on a branch net, beside its buffers and farther
# than a cluster from its driver, see the long branch wire: they get a buffer
# of their own at their centre. A sink on a net that feeds the tree's own
# buffers or gates sees that net's slew, set for a long wire, wherever it
# stands (73.6 ps at TT on such a pin in the third routed run): it gets one too.
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
set delay_count 0
foreach net [$block getNets] {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![is_repeater $driver] || [clock_source $net] ni [dict keys $cts_trunks]} continue
  lassign [location $driver] driver_x driver_y
  set sinks {}
  set near {}
  set branch 0
  set feeds_tree 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    lassign [location $inst] x y
    if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set branch 1
      if {![string match clkload* [$inst getName]]} {
        set feeds_tree 1
      }
    } elseif {[[$load getMTerm] getName] eq "CLK" && abs($x - $driver_x) + abs($y - $driver_y) > $cts_cluster_diameter * $dbu} {
      lappend sinks $load
    } elseif {[[$load getMTerm] getName] eq "CLK"} {
      lappend near $load
    }
  }
  if {$feeds_tree} {
    lappend sinks {*}$near
  }
  if {!$branch || ![llength $sinks]} continue
  set buffer [odb::dbInst_create $block $leaf_master clkdelay_$delay_count]
  set buffer_net [odb::dbNet_create $block clkdelay_$delay_count]
  incr delay_count
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [location [$sink getInst]] x y
    incr sum_x $x
    incr sum_y $y
    $sink disconnect
    $sink connect $buffer_net
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Each driver whose sinks come out early gets delay buffers ahead of it, up to
# the skew goal below its clock's latest sink.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set groups {}
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "NULL" || ![is_repeater $driver]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups [list $clock [$driver getName]] [list $arrival $iterm]
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
      dict set latest $clock $arrival
    }
  }

  dict for {key members} $groups {
    lassign $key clock driver_name
    set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    set goal [expr {[dict get $latest $clock] - $cts_skew_goal}]
    set steps [expr {int(($goal - $earliest) / $cts_delay_step)}]
    if {$steps < 1} continue
    set driver [$block findInst $driver_name]
    lassign [location $driver] x y
    set input [$driver getFirstInput]
    for {set step 0} {$step < $steps} {incr step} {
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
      set delayed [odb::dbNet_create $block clkdelay_$delay_count]
      incr delay_count
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $input connect $delayed
      $buffer setLocation $x [expr {$y - ($step + 1) * $row_height}]
      $buffer setPlacementStatus PLACED
    }
  }
  detailed_placement
}
puts "cts: $delay_count delay and sink buffers"

# consecutive scan flops on one leaf wherever they can be
restitch_scan_chains

# port budgets follow the tree
# (read again once the wires are estimated, so that the reference pin has the mean arrival)
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode func
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold $hold_margin_ps
size_scan_in_hold_cells $hold_margin_ps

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
