source flow/setup.tcl
source flow/reports.tcl

# The scripted ECO stage: a repair round on the routed and filled database,
# timed with the final stage's extraction. Only new and resized cells move,
# and only the nets whose pins changed or moved are routed again.
# A second round starts from the first one's database and extraction when that
# still shows a slew, capacitance or hold miss (the Makefile runs it).
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
puts "eco: round from the $from database"
open_stage $from
set ::clock_tree_built 1
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
read_extraction $build_dir/$from.spef
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

puts "eco: before the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold $eco_hold_margin_ps

# shift mode, with the test register left free as in the clock tree stage
read_mode shift
unset_case_analysis [get_pins -of_objects [get_nets test_mode_q] -filter "direction == output"]
repair_timing -hold -hold_margin $eco_hold_margin_ps
read_mode func

# The hold buffers drive wires that the repair above did not see. The
# clean-checkout run left 18 pins over the slew limit at the fast corner
# after a round without this step; hold is repaired again after it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_hold $eco_hold_margin_ps
size_scan_in_hold_cells $eco_hold_margin_ps 1
report_check_types -max_slew -max_capacitance -violators

# Cells that kept their master and place are locked while the new ones are
# legalized. The new and resized cells keep one site free on each side: in the
# clean-checkout runs of 0195055 and bac1fce the router stopped on a pin
# without access point (DRT-1231) of an untouched flop among them.
set unchanged {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst 1 1
    lappend moved $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]} continue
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
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr new_cells
  }
}
puts "eco: $new_cells cells added, [dict size $changed] nets routed again"
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# nets on which an earlier session's router stopped lose their wires too
set reroute_file [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : "$build_dir/reports/eco_reroute_nets.txt"}]
set reroute_nets {}
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set reroute_nets [split [string trim [read $channel]] \n]
  close $channel
}
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name, listed in $reroute_file"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $name routed again, as listed in $reroute_file"
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) of a net
# that the round did not touch. Routing that net again in the same session
# held 155 markers, where a fresh session that destroyed its wires first ended
# at 0. So the session lists the net and exits with status 3, and the Makefile
# starts a fresh one.
proc route_changed {drc_report reroute_file reroute_nets} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "eco: detailed routing stopped: $message"
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for the pin $pin without access point"
  }
  set name [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
  if {$name in $reroute_nets} {
    error "eco: router stopped on $pin of $name, which this session routed again"
  }
  set channel [open $reroute_file a]
  puts $channel $name
  close $channel
  puts "eco: router stopped on $pin, net $name listed in $reroute_file"
  exit 3
}

# markers by type and layer, and the signal nets that they name
proc report_markers {drc_report} {
  set count 0
  set types [dict create]
  set nets [dict create]
  if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
  }
  set file [open $drc_report]
  set type ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src [regexp -all -inline {\S+} $srcs] {
        regsub {^net:} $src {} name
        if {$name ni {VDD VSS}} {
          dict incr nets $name
        }
      }
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr types "$type on $layer"
    }
  }
  close $file
  puts "eco: $count router markers"
  foreach {key n} [lsort -stride 2 -index 1 -integer -decreasing $types] {
    puts "eco:   $n $key"
  }
  set named [lsort -stride 2 -index 1 -integer -decreasing $nets]
  puts "eco:   [dict size $nets] signal nets named, first [lrange $named 0 19]"
}
route_changed $build_dir/reports/eco_drc.rpt $reroute_file $reroute_nets
report_markers $build_dir/reports/eco_drc.rpt
check_antennas

set fillers {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# as in the final stage: no net shares its name with an instance
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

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

# a miss that the extraction shows asks for another round (at most one)
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set log [utl::teeStringEnd]
set over [regexp -all -line {VIOLATED} $log]
set hold [sta::worst_slack -min]
puts "eco: after the round, $over slew or capacitance misses, worst hold $hold"
if {$over > 0 || $hold < 0} {
  puts "eco: repair again"
}
