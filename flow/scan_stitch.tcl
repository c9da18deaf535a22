proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      break
    }
  }
  return ""
}

# the clock port behind a net through buffers alone, so that no gate lies between
proc ungated_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

proc clock_port {inst} {
  set port [clock_source [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "no clock port behind [$inst getName]"
  }
  return $port
}

proc scan_flops_by_clock {} {
  set found [dict create clk {} axil_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend found [clock_port $inst] $inst
    }
  }
  return $found
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# south to north in bands, snaking east and west within each band
proc chain_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# the flops nearest to the chain's pins start and end it
proc nearest {insts port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set best [lindex $insts 0]
  set best_distance 1e18
  foreach inst $insts {
    lassign [location $inst] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc connect_chain {index insts} {
  set block [ord::get_db_block]
  set first [nearest $insts "south_scan_in\[$index\]"]
  set last [nearest [lsearch -all -inline -not -exact $insts $first] "north_scan_out\[$index\]"]
  set insts [concat [list $first] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $insts $first] $last] [list $last]]
  set net [[$block findBTerm "south_scan_in\[$index\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the port leaves its tie-off for the last flop
  set out [$block findBTerm "north_scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  remove_dangling $old
}

proc load_count {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc remove_dangling {net} {
  if {$net eq "NULL" || [load_count $net] > 0} return
  set inputs {}
  set driver [driver_inst $net]
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

proc stitch_scan_chains {} {
  global scan_chains_clk scan_chains_axil scan_band
  set domains [scan_flops_by_clock]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($scan_band * $dbu)}]

  # clk flops in vertical stripes of equal count, west to east
  set flops [dict get $domains clk]
  set keyed [lmap inst $flops {list [lindex [location $inst] 0] $inst}]
  set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [llength $flops]
  for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_clk}]
    set last [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
    set members [chain_order [lrange $flops $first $last] $band]
    connect_chain $chain $members
    puts "scan: chain $chain on clk, [llength $members] flops"
  }

  set members [chain_order [dict get $domains axil_clk] $band]
  connect_chain $scan_chains_clk $members
  puts "scan: chain $scan_chains_clk on axil_clk, [llength $members] flops"
}

# scan inputs and scan outputs behind a net, through buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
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
        lappend found $iterm
      }
    }
  }
  return $found
}

# a chain's flops from its scan input on, and the net at its first scan input
proc traced_chain {chain} {
  set block [ord::get_db_block]
  set out "north_scan_out\[$chain\]"
  set loads [chain_loads [[$block findBTerm "south_scan_in\[$chain\]"] getNet]]
  set entry NULL
  set flops {}
  while {[llength $loads] == 1 && [lindex $loads 0] ne $out && [llength $flops] < 100000} {
    set iterm [lindex $loads 0]
    if {$entry eq "NULL"} {
      set entry [$iterm getNet]
    }
    set inst [$iterm getInst]
    lappend flops $inst
    set loads [chain_loads [[$inst findITerm QN] getNet]]
  }
  if {$loads ne [list $out]} {
    error "scan: chain $chain ends at {$loads}, not at $out"
  }
  return [list $flops $entry]
}

# the clock gate above a leaf net, through the tree's buffers
proc leaf_gate {net} {
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {![is_repeater $driver]} break
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# The scan wire of a net is the half-perimeter over its driver and its scan
# inputs alone, because a scan output is a functional output too.
proc report_chain {chain flops when} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaf_pairs 0
  set gate_pairs 0
  set previous NULL
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous eq $leaf} {
      incr leaf_pairs
    } elseif {$previous ne "NULL" && [leaf_gate $leaf] ne "" && [leaf_gate $leaf] eq [leaf_gate $previous]} {
      incr gate_pairs
    }
    set previous $leaf
  }

  set wire 0
  foreach net [lsort -unique [lmap inst $flops {[$inst findITerm SI] getNet}]] {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    incr wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  puts [format "scan: chain %d %s, %d flops, %d pairs on one leaf, %d more under one clock gate, %.1f um of scan wire" \
    $chain $when [llength $flops] $leaf_pairs $gate_pairs [expr {$wire / double($dbu)}]]
}

# leaves south to north in bands, snaking, and the flops of each leaf by nearest neighbour
proc leaf_order {insts band chain} {
  set first [nearest $insts "south_scan_in\[$chain\]"]
  set rest [lsearch -all -inline -not -exact $insts $first]
  set last [nearest $rest "north_scan_out\[$chain\]"]
  set first_leaf [[$first findITerm CLK] getNet]
  set last_leaf [[$last findITerm CLK] getNet]
  set leaves [dict create]
  foreach inst [lsearch -all -inline -not -exact $rest $last] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  set keyed {}
  dict for {leaf members} $leaves {
    if {$leaf eq $first_leaf || $leaf eq $last_leaf} continue
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend keyed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  set sequence [list $first_leaf]
  if {[llength $keyed]} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap entry $keyed {lindex $entry 0}]] / [llength $keyed]}]
    set side [expr {[lindex [location $first] 0] > $mean_x ? -1 : 1}]
    set rows {}
    foreach entry $keyed {
      lassign $entry x y leaf
      set row [expr {int($y / $band)}]
      lappend rows [list $row [expr {$row % 2 ? -$side * $x : $side * $x}] $leaf]
    }
    lappend sequence {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {lindex $entry 2}]
  }
  if {$last_leaf ne $first_leaf} {
    lappend sequence $last_leaf
  }

  set order [list $first]
  set previous [location $first]
  foreach leaf $sequence {
    set members [expr {[dict exists $leaves $leaf] ? [dict get $leaves $leaf] : {}}]
    while {[llength $members]} {
      lassign $previous previous_x previous_y
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $members]} {incr i} {
        lassign [location [lindex $members $i]] x y
        set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      set previous [location $inst]
    }
  }
  lappend order $last
  return $order
}

# The chains are ordered again once the tree is built, so that consecutive flops
# share a leaf net where they can. A pair on two branches misses hold at the fast
# corner and takes hold buffers.
proc restitch_scan_chains {} {
  global scan_chains_clk scan_chains_axil scan_band
  set block [ord::get_db_block]
  set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
  set chains [expr {$scan_chains_clk + $scan_chains_axil}]

  # the chains as stitched, and their port connections
  set entries {}
  set exits {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [traced_chain $chain] flops entry
    report_chain $chain $flops before
    lappend entries $entry

    # the output port keeps its buffers, which move to the new last flop
    set exit [$block findBTerm "north_scan_out\[$chain\]"]
    set net [$exit getNet]
    while {1} {
      set driver [driver_inst $net]
      if {$driver eq "NULL" || ![is_repeater $driver] || [load_count $net] != 1} break
      set exit [$driver getFirstInput]
      set net [$exit getNet]
    }
    lappend exits $exit
  }

  # clk leaves in vertical stripes of equal count, west to east, by leaf centre
  set domains [scan_flops_by_clock]
  set flops [dict get $domains clk]
  set leaf_x [dict create]
  foreach inst $flops {
    dict lappend leaf_x [[$inst findITerm CLK] getNet] [lindex [location $inst] 0]
  }
  set keyed {}
  foreach inst $flops {
    set xs [dict get $leaf_x [[$inst findITerm CLK] getNet]]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [lindex [location $inst] 0] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set count [llength $flops]
  set stripes {}
  for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_clk}]
    set last [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
    lappend stripes [lrange $flops $first $last]
  }

  # The stripes beside the west and east SRAM columns hold no flop near the
  # south edge, and a first flop 130 um from its scan input set the worst
  # functional setup (640 ps input budget) of the first routed run of this
  # order. Each chain therefore starts at the flop nearest its scan input over
  # the whole domain, which trades places with the stripe's own nearest flop.
  set heads {}
  for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set port "south_scan_in\[$chain\]"
    set head [nearest [lmap inst $flops {if {$inst in $heads} continue; set inst}] $port]
    for {set owner 0} {$owner < $scan_chains_clk} {incr owner} {
      if {$head in [lindex $stripes $owner]} break
    }
    if {$owner != $chain} {
      set own [lindex $stripes $chain]
      set spare [nearest $own $port]
      set theirs [lindex $stripes $owner]
      lset stripes $chain [lreplace $own [lsearch -exact $own $spare] [lsearch -exact $own $spare] $head]
      lset stripes $owner [lreplace $theirs [lsearch -exact $theirs $head] [lsearch -exact $theirs $head] $spare]
    }
    lappend heads $head
  }

  set orders {}
  for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    lappend orders [leaf_order [lindex $stripes $chain] $band $chain]
  }
  lappend orders [leaf_order [dict get $domains axil_clk] $band $scan_chains_clk]

  # scan inputs off every chain
  set stale {}
  foreach order $orders {
    foreach inst $order {
      set iterm [$inst findITerm SI]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend stale [$net getName]
        $iterm disconnect
      }
    }
  }

  foreach order $orders entry $entries exit $exits {
    set net $entry
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $exit disconnect
    $exit connect $net
  }

  # Only nets that a buffer drives go to remove_dangling, because it destroys
  # the driver with the net and would take a flop whose output lost its loads.
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [is_repeater $driver]} {
      remove_dangling $net
    }
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    report_chain $chain [lindex [traced_chain $chain] 0] after
  }
}
