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
