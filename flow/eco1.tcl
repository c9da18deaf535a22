source flow/setup.tcl
source flow/reports.tcl

# Functional ECO 1 on release 1.2's ECO database: bit 1 of COUNTER_CLEAR
# clears FRAME_SYNC_COUNT, and ID reads 0x4D450101. Every base cell keeps its
# master and place, and only the nets whose pins change are routed again.
set start $::env(ECO_START)
puts "eco1: functional ECO 1 on $start.odb"
set_thread_count $threads
read_timing $vts
read_db $start.odb
set ::clock_tree_built 1
read_extraction $start.spef
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

puts "eco1: before the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set base_insts [$block getInsts]
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}

# lookups by the RTL's names

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc bit_net {bus index} {
  return [find_net "$bus\\\[$index\\\]"]
}

proc find_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc d_gate {register} {
  set source [driver [[$register findITerm D] getNet]]
  if {$source eq ""} {
    error "eco1: nothing drives the D pin of [$register getName]"
  }
  return [$source getInst]
}

# The input of a gate that carries the column-bus reset, traced back through
# buffers and inverters to axil_rst. Returns the pin and the inversions.
proc reset_input {gate} {
  set reset [find_net axil_rst]
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set inversions 0
    while {$net ne $reset} {
      set source [driver $net]
      if {$source eq ""} break
      set master [[[$source getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
      } elseif {[regexp {^INV} $master]} {
        incr inversions
      } else {
        break
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {$net eq $reset} {
      lappend found $iterm [expr {$inversions % 2}]
    }
  }
  if {[llength $found] != 2} {
    error "eco1: [$gate getName] has [expr {[llength $found] / 2}] inputs on axil_rst"
  }
  return $found
}

# registers and signals

set counter [find_registers {^u_control_regs/frame_sync_count\\\[([0-9]+)\\\]}]
if {[dict size $counter] != 16} {
  error "eco1: [dict size $counter] frame_sync_count registers, not 16"
}
set previous [dict values [find_registers {^u_control_regs/frame_sync_previous()}]]
set read_bit [dict values [find_registers {^u_control_regs/read_data_q\\\[(0)\\\]}]]
if {[llength $previous] != 1 || [llength $read_bit] != 1} {
  error "eco1: frame_sync_previous or read_data_q\[0\] not found once"
}

set write_address {}
set read_address {}
foreach index {2 3 4 5 6 7 8 9} {
  dict set write_address $index [bit_net local_write_address $index]
  dict set read_address $index [bit_net local_read_address $index]
}
set previous_n [[$previous findITerm QN] getNet]

# The frame sync is taken at the D pin of frame_sync_previous. The top-level
# net also drives north_frame_sync, whose clock-to-output rose by 73 ps at SS
# when the first run of this stage loaded it.
set frame_sync [[$previous findITerm D] getNet]
if {[llength [$frame_sync getBTerms]]} {
  error "eco1: the D net of frame_sync_previous reaches a port"
}

# new cells

set library L
proc add_cell {name master inputs} {
  global library
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_$library]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $block $cell eco1_$name]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master has no pin $pin"
    }
    $iterm connect $net
  }
  set output [odb::dbNet_create $block eco1_${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# COUNTER_CLEAR written with wstrb[0] and bit 1, outside reset
set address_high [add_cell clear_address OR5x1 [list A [dict get $write_address 2] B [dict get $write_address 4] \
  C [dict get $write_address 6] D [dict get $write_address 7] E [dict get $write_address 8]]]
set index_live [add_cell clear_index NOR3x1 [list A $address_high B [dict get $write_address 9] C [find_net axil_rst]]]
set request [add_cell clear_request AND4x1 [list A [dict get $write_address 3] B [dict get $write_address 5] \
  C [find_net local_write] D [bit_net local_write_strobe 0]]]
set clear_live [add_cell clear AND3x1 [list A $index_live B $request C [bit_net local_write_data 1]]]

# the counter's reset masks also take the clear
set keep [add_cell keep NOR2x2 [list A [find_net axil_rst] B $clear_live]]
set drop [add_cell drop OR2x2 [list A [find_net axil_rst] B $clear_live]]
set masks 0
foreach {index register} $counter {
  set gate [d_gate $register]
  lassign [reset_input $gate] iterm inverted
  set master [[$gate getMaster] getName]
  if {$inverted && [regexp {^AND[234]x} $master]} {
    $iterm connect $keep
  } elseif {!$inverted && [regexp {^NOR[23]x} $master]} {
    $iterm connect $drop
  } else {
    error "eco1: [$gate getName] ($master) masks bit $index in an unknown way"
  }
  incr masks
}

# bit 0 takes the edge counted at the clear
set bit0 [dict get $counter 0]
set bit0_d [[$bit0 findITerm D] getNet]
[$bit0 findITerm D] disconnect
set count0 [add_cell count0 AO31x2 [list A1 $clear_live A2 $frame_sync A3 $previous_n B $bit0_d]]
[$bit0 findITerm D] connect $count0

# ID bit 0 on a read of offset 0
set read_low [add_cell id_address_low OR5x1 [list A [dict get $read_address 2] B [dict get $read_address 3] \
  C [dict get $read_address 4] D [dict get $read_address 5] E [dict get $read_address 6]]]
set read_high [add_cell id_address_high OR3x1 [list A [dict get $read_address 7] B [dict get $read_address 8] \
  C [dict get $read_address 9]]]
set id_live [add_cell id_index NOR3x1 [list A $read_low B $read_high C [find_net axil_rst]]]
set read_d [[$read_bit findITerm D] getNet]
[$read_bit findITerm D] disconnect
set id_bit [add_cell id_bit AO21x1 [list A1 $id_live A2 [find_net local_read] B $read_d]]
[$read_bit findITerm D] connect $id_bit

set new_insts [lmap inst [$block getInsts] {expr {[string match eco1_* [$inst getName]] ? $inst : [continue]}}]
global_connect
puts "eco1: [llength $new_insts] cells added, $masks reset masks moved"

# Placement. Each new cell starts at the mean position of the cells that it
# joins, the new ones by their last estimate. The filler and decap cells
# within reach are lifted, the new cells are legalized with every other cell
# locked, and the lifted cells that no new cell overlaps go back as they were.
proc joined_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          lappend cells [$load getInst]
        }
      }
    } else {
      set source [driver $net]
      if {$source ne ""} {
        lappend cells [$source getInst]
      }
    }
  }
  return $cells
}

set core [$block getCoreArea]
foreach inst $new_insts {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set cells [joined_cells $inst]
    foreach cell $cells {
      set box [$cell getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $cells]
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  }
}

foreach inst $base_insts {
  set status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

set reach [ord::microns_to_dbu 8]
set lifted {}
foreach inst $base_insts {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach new $new_insts {
    set location [$new getLocation]
    if {abs([$box xMin] - [lindex $location 0]) < $reach && abs([$box yMin] - [lindex $location 1]) < $reach} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status([$inst getName])]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set base_insts [lmap inst [$block getInsts] {expr {[string match eco1_* [$inst getName]] ? [continue] : $inst}}]

foreach inst $new_insts {
  $inst setPlacementStatus PLACED
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $new_insts {
  dpl::set_padding_inst $inst 0 0
}

# lifted cells go back unless a new cell, with one site each side, overlaps them
set site [ord::microns_to_dbu 0.054]
set removed {}
foreach entry $lifted {
  lassign $entry name master location orient placement
  set cell [[ord::get_db] findMaster $master]
  set x0 [lindex $location 0]
  set y0 [lindex $location 1]
  set x1 [expr {$x0 + [$cell getWidth]}]
  set overlap 0
  foreach new $new_insts {
    set box [$new getBBox]
    if {[$box yMin] == $y0 && [$box xMin] - $site < $x1 && [$box xMax] + $site > $x0} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus $placement
}
foreach inst $base_insts {
  $inst setPlacementStatus $status([$inst getName])
}
set channel [open $build_dir/reports/eco1_fillers_removed.txt w]
puts $channel [join [lsort -dictionary $removed] \n]
close $channel
puts "eco1: [llength $lifted] filler and decap cells lifted, [llength $removed] gave way to new cells"
foreach inst $new_insts {
  puts "eco1:   [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
}
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set changed $name 1
  }
}
foreach name [list [$bit0_d getName] [$read_d getName]] {
  dict set changed $name 1
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $build_dir/reports/eco1_nets_changed.txt w]
puts $channel [join [lsort -dictionary [dict keys $changed]] \n]
close $channel
puts "eco1: [dict size $changed] nets with changed pins routed again"

# nets on which an earlier session's router stopped lose their wires too
set reroute_file $::env(ECO_REROUTE_NETS)
set reroute_nets {}
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set reroute_nets [split [string trim [read $channel]] \n]
  close $channel
}
foreach name $reroute_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco1: $name routed again, as listed in $reroute_file"
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) of a net that
# was not touched. The session then lists that net and exits with status 3,
# and the Makefile starts a fresh one, which destroys its wires before routing.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build_dir/reports/eco1_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "eco1: detailed routing stopped: $message"
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set name [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
  if {$name in $reroute_nets} {
    error "eco1: router stopped on $pin of $name, which this session routed again"
  }
  set channel [open $reroute_file a]
  puts $channel $name
  close $channel
  puts "eco1: router stopped on $pin, net $name listed in $reroute_file"
  exit 3
}
set markers 0
set channel [open $build_dir/reports/eco1_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $channel
puts "eco1: $markers router markers"
check_antennas

# the gaps next to the new cells get new filler cells of their own names
set fillers {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect
check_placement -verbose

save_stage eco
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef

# the SPEF's date line is emptied, so that one database gives one file
set spef_in [open $build_dir/eco.spef]
set spef_out [open $build_dir/eco.spef.new w]
while {[gets $spef_in line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $spef_out {*DATE ""}
    break
  }
  puts $spef_out $line
}
fcopy $spef_in $spef_out
close $spef_in
close $spef_out
file rename -force $build_dir/eco.spef.new $build_dir/eco.spef

read_extraction $build_dir/eco.spef
read_mode func
report_stage eco
puts "eco1: after the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
