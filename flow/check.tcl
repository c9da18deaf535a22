source flow/setup.tcl
source flow/scan_swap.tcl
source flow/scan_stitch.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {name ok detail} {
  global misses
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

# outline
set rows [llength [$block getRows]]
result outline [expr {abs($die_height - $aspect * $die_width) < 1e-3}] \
  [format "die %.3f x %.3f um, height %.4f times width" $die_width $die_height [expr {$die_height / $die_width}]]
set row_count [expr {round(($core_y1 - $core_y0) / $row_height)}]
result rows [expr {$row_count % 2 == 0}] "$row_count rows"
result insets [expr {abs($core_y0 - $core_inset_south) < 1e-3 && $die_height - $core_y1 >= $core_inset_north - 1e-3 && abs($core_x0 - $core_inset_west) < 1e-3}] \
  [format "south %.3f, north %.3f, west %.3f, east %.3f um" $core_y0 [expr {$die_height - $core_y1}] $core_x0 [expr {$die_width - $core_x1}]]

# utilization: the sized netlist at the floorplan, everything placed now
set sized [[odb::dbDoubleProperty_find $block sized_cell_area] getValue]
set cells 0.0
set macros 0.0
set slvt 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cells [expr {$cells + $area}]
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start [expr {($sized + $macros) / $core_area}]
set now [expr {($cells + $macros) / $core_area}]
result utilization [expr {abs($start - $utilization) < 0.005}] \
  [format "%.1f%% at the floorplan in the fixed outline (derived for %.0f%%), %.1f%% placed" [expr {100 * $start}] [expr {100 * $utilization}] [expr {100 * $now}]]
result slvt [expr {$slvt <= $slvt_share_max * $count}] \
  [format "%.1f%% of %d cells (at most %.0f%%)" [expr {100.0 * $slvt / $count}] $count [expr {100 * $slvt_share_max}]]

# macros: band, side, orientation, grid, tracks, halo and pin-face room
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set previous_row {}
foreach {name row side} $macro_bands {
  set inst [find_macro $name]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set problems {}
  set orient [$inst getOrient]
  set want [expr {$side eq "west" ? "MY" : "R0"}]
  if {$orient ne $want} {
    lappend problems "orientation $orient"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {$x0 < $core_x0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y0 < $core_y0 || [um [$box yMax]] > $core_y1} {
    lappend problems "outside the core"
  }
  set centre [expr {($core_x0 + $core_x1) / 2}]
  set pin_x [um [[[$inst findITerm clk] getBBox] xMin]]
  if {$side eq "west" && $pin_x < $x1 - 0.1 || $side eq "east" && $pin_x > $x0 + 0.1} {
    lappend problems "pins face away from the centre"
  }
  set pin_y [expr {([[[$inst findITerm clk] getBBox] yMin] + [[[$inst findITerm clk] getBBox] yMax]) / 2}]
  if {($pin_y - $m4_origin) % $m4_step} {
    lappend problems "pins off the M4 tracks"
  }
  if {$side eq "west" && abs($x0 - $core_x0) > $macro_x_step || $side eq "east" && abs($x1 - $core_x1) > $macro_x_step} {
    lappend problems "not at the core edge"
  }
  dict lappend band_y $row $y0
  result macro/$name [expr {![llength $problems]}] \
    [format "row %d %s at (%.3f, %.3f) %s %s" $row $side $x0 $y0 $orient [join $problems ", "]]
}
set order_ok 1
foreach row {1 2 3} {
  if {[lindex [dict get $band_y $row] 0] >= [lindex [dict get $band_y [expr {$row + 1}]] 0]} {
    set order_ok 0
  }
  if {[llength [lsort -unique [dict get $band_y $row]]] != 1} {
    set order_ok 0
  }
}
result macro_bands $order_ok "rows 1 to 4 south to north, each row level"

set crowded {}
set faces 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      lappend crowded "[$other getName] at [$inst getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$blockage isSoft] && [$bbox yMin] == [$box yMin] && [$bbox yMax] == [$box yMax] &&
        abs([$bbox getDX] - round($macro_pin_channel * $dbu)) <= 1 &&
        ([$bbox xMin] == [$box xMax] + round($macro_halo * $dbu) || [$bbox xMax] == [$box xMin] - round($macro_halo * $dbu))} {
      incr faces
    }
  }
}
result keep_outs [expr {![llength $crowded]}] \
  [format "%.2f um halo around each macro %s" $macro_halo [join [lrange $crowded 0 4] ", "]]
result pin_face_room [expr {$faces == [llength $macro_bands] / 3}] \
  [format "%d of %d pin faces keep a %.2f um strip for hold buffers" $faces [expr {[llength $macro_bands] / 3}] $macro_pin_channel]

# pins: sides, layers, column pairs
proc pin_box {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc side_of {name} {
  global die
  lassign [pin_box $name] x0 y0 x1 y1 layer
  if {$x0 == [$die xMin]} { return [list west $layer] }
  if {$x1 == [$die xMax]} { return [list east $layer] }
  if {$y0 == [$die yMin]} { return [list south $layer] }
  if {$y1 == [$die yMax]} { return [list north $layer] }
  return [list inside $layer]
}

set middle_y0 [expr {round(([lindex [dict get $band_y 2] 0] + $macro_height) * $dbu)}]
set middle_y1 [expr {round([lindex [dict get $band_y 3] 0] * $dbu)}]
foreach {pattern side layer} [list pyr_* west $pin_layer_west vec_* east $pin_layer_east \
    south_* south $pin_layer_column north_* north $pin_layer_column] {
  set wrong {}
  foreach name [ports_matching $pattern] {
    if {[side_of $name] ne [list $side $layer]} {
      lappend wrong "$name [side_of $name]"
    }
  }
  result pins/$pattern [expr {![llength $wrong]}] "$side on $layer [join [lrange $wrong 0 4] {, }]"
}
set wrong {}
foreach name $clock_pins {
  lassign [pin_box $name] x0 y0 x1 y1 layer
  if {[side_of $name] ne [list west $pin_layer_west] || $y0 < $middle_y0 || $y1 > $middle_y1} {
    lappend wrong $name
  }
}
result pins/clocks [expr {![llength $wrong]}] "mid-west between rows 2 and 3 $wrong"
set unpaired {}
set pairs 0
foreach name [ports_matching south_*] {
  set partner [regsub {_in(\[|$)} [regsub {^south_} $name north_] {_out\1}]
  if {[$block findBTerm $partner] eq "NULL"} {
    set partner [regsub {^south_} $name north_]
  }
  lassign [pin_box $name] x0
  lassign [pin_box $partner] x1
  if {$x0 != $x1} {
    lappend unpaired $name
  }
  incr pairs
}
result pins/pairs [expr {![llength $unpaired]}] "$pairs south and north pairs at one x [lrange $unpaired 0 4]"

# layers: nothing above the top layer
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend high "[$net getName] strap"
        break
      }
    }
  }
}
set supply_pins {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
result layers [expr {![llength $high] && [lsort -unique $supply_pins] eq $pdn_pin_layer && $max_routing_layer eq "M7"}] \
  "signals $min_routing_layer to $max_routing_layer, supply pins on [lsort -unique $supply_pins] [lrange $high 0 4]"

# supplies: every supply pin of every cell and macro is on VDD or VSS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $floating]}] "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 4]"

# legality: no overlap, every cell on a row site, macros inside the core
set illegal [catch {check_placement} placement_message]
result placement [expr {!$illegal}] [expr {$illegal ? [string range $placement_message 0 120] : "check_placement clean"}]

# scan: every flop but the plain ones sits on one chain of one clock
proc enabled_by {iterm enable} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $enable} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    set net [[$driver getFirstInput] getNet]
  }
  return [expr {$net eq $enable}]
}

set plain [plain_flops]
set loose {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && $inst ni $plain} {
    lappend loose [$inst getName]
  }
}
result scan/flops [expr {![llength $loose] && [llength $plain] == 8}] \
  "[llength $plain] plain flops (synchronizers and test control) [lrange $loose 0 4]"
# scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match north_scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set enable [$block findNet scan_enable_q]
set seen 0
set chains [expr {$scan_chains_clk + $scan_chains_axil}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [expr {$chain < $scan_chains_clk ? "clk" : "axil_clk"}]
  set out "north_scan_out\[$chain\]"
  set loads [scan_loads [[$block findBTerm "south_scan_in\[$chain\]"] getNet]]
  set length 0
  set problems {}
  while {[llength $loads] == 1 && [lindex $loads 0] ne $out} {
    set inst [lindex $loads 0]
    incr length
    if {[clock_port $inst] ne $want} {
      lappend problems "[$inst getName] on [clock_port $inst]"
    }
    if {![enabled_by [$inst findITerm SE] $enable]} {
      lappend problems "[$inst getName] not enabled by scan_enable_q"
    }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    if {$length > 100000} break
  }
  if {$loads ne [list $out]} {
    lappend problems "ends at {$loads}, not at $out"
  }
  incr seen $length
  result scan/chain_$chain [expr {![llength $problems] && $length > 0}] "$length flops on $want [join [lrange $problems 0 3] {, }]"
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_count
  }
}
result scan/coverage [expr {$seen == $scan_count}] "$seen of $scan_count scan flops on the chains"

if {$misses} {
  puts "check: $misses misses"
  exit 1
}
puts "check: all targets met"
