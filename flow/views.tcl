source flow/setup.tcl

# one corner a session, so each view keeps its own clock-to-output times
set corner $::env(VIEW_CORNER)
source $platform/liberty_suppressions.tcl
foreach file [concat [cell_libraries $corner $vts] [macro_libraries]] {
  read_liberty $file
}
puts "views $corner: libraries [lsort [lmap library [get_libs *] {get_name $library}]]"
read_db $build_dir/eco.odb
read_spef $build_dir/eco.spef
set ::clock_tree_built 1
file mkdir $build_dir/views
set slew_file $build_dir/views/input_slews_$corner.tcl

# first session: the slew that each SDC driver gives at its input
if {$::env(VIEW_PASS) eq "slews"} {
  read_mode func
  set_propagated_clock [all_clocks]
  set out [open $slew_file w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $out "set_input_transition -rise [get_property $port slew_max_rise] \[get_ports {$name}\]"
    puts $out "set_input_transition -fall [get_property $port slew_max_fall] \[get_ports {$name}\]"
  }
  close $out
  exit
}

# The view's arcs start and end at the pins. The drivers are replaced by their
# slews and the loads are left out, because write_timing_model would otherwise
# count them into every arc and the level above adds its own again.
rename ::set_driving_cell ::sdc_driving_cell
rename ::set_load ::sdc_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
read_mode func
rename ::set_driving_cell {}
rename ::set_load {}
rename ::sdc_driving_cell ::set_driving_cell
rename ::sdc_load ::set_load
set_propagated_clock [all_clocks]
source $slew_file

# The chip times the macro with its own on-chip variation, so the views carry
# none of the macro's derates.
unset_timing_derate

proc prepend {file text} {
  set channel [open $file]
  set body [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel "$text\n$body"
  close $channel
}

# late view
set late_file $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $late_file

if {$corner eq "SS"} {
  set lef_file $build_dir/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The abstract also blocks the implant layers, which hold no routing, so only
  # the obstructions on M1 to M7 are kept. M8 and M9 stay free for the chip's grid.
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set obstruction 0
  set skip 0
  set obstructed {}
  set supply_layers {}
  set supply 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set obstruction 1
    } elseif {[regexp {^  END$} $line]} {
      set obstruction 0
      set skip 0
    } elseif {[regexp {^  PIN (VDD|VSS)$} $line]} {
      set supply 1
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
      set supply 0
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$obstruction} {
        set skip [expr {![regexp {^M[1-7]$} $layer]}]
        if {!$skip} {
          lappend obstructed $layer
        }
      } elseif {$supply} {
        lappend supply_layers $layer
      }
    } elseif {$obstruction && ![regexp {^\s+RECT } $line]} {
      set skip 0
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {[lsort $obstructed] ne {M1 M2 M3 M4 M5 M6 M7} || [lsort -unique $supply_layers] ne {M7}} {
    error "$lef_file: obstructions on $obstructed, supply pins on [lsort -unique $supply_layers]"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  prepend $lef_file "# make views (flow/views.tcl): abstract of the routed macro, obstructions on M1 to M7, supply pins on M7"

  write_verilog $build_dir/views/$design.v
  file copy -force $build_dir/eco.spef $build_dir/views/$design.spef
  file copy -force $build_dir/eco.gds $build_dir/views/$design.gds
}

# early view
# write_timing_model writes one clock-to-output table an edge, from the late
# paths. Early paths are shorter even without derates, because the cells' pin
# capacitance ranges give them lighter loads on the clock tree and the launch,
# so a second view carries the early tables. The chip reads it with
# read_liberty -min beside the late view.
set channel [open $late_file]
set lines [split [read $channel] \n]
close $channel

set pin ""
set outputs {}
foreach line $lines {
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance : } $line]} {
    lappend outputs $pin
  } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> index] && $pin in $outputs} {
    set index [lmap value [split $index ,] {string trim $value}]
    if {![info exists loads]} {
      set loads $index
    } elseif {$index ne $loads} {
      error "$late_file: $pin has the load index $index, not $loads"
    }
  }
}

# Each point is timed as write_timing_model times the late one: a load set on a
# port drops that net's parasitics, so the point is the whole load on the driver.
# The incremental update misses some of these changes, so every delay is redone.
set measured {}
foreach load $loads {
  set_load $load [all_outputs]
  sta::delays_invalid
  foreach name $outputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1000 -endpoint_path_count 1000] {
        set path [$path_end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set clock [sta::find_clock $clock]
        set related [get_full_name [lindex [get_property $clock sources] 0]]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set delay [expr {([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
        set key [list $name $related $type $edge]
        if {![dict exists $measured $key $load] || $delay < [lindex [dict get $measured $key $load] 0]} {
          dict set measured $key $load [list $delay [get_property $port slew_min_$edge]]
        }
      }
    }
  }
}

proc early_table {key quantity} {
  global measured loads
  if {![dict exists $measured $key] || [dict size [dict get $measured $key]] != [llength $loads]} {
    error "no early path for the arc [join $key]"
  }
  set column [expr {$quantity eq "delay" ? 0 : 1}]
  return [join [lmap load $loads {format %.5f [lindex [dict get $measured $key $load] $column]}] ,]
}

set early {}
set pin ""
set related ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^(\s*)library \((\S+)\)} $line -> indent library]} {
    set line "${indent}library (${library}_early) \{"
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$type in {rising_edge falling_edge} && [regexp {^(\s*)values\(} $line -> indent]} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set quantity [expr {[string match cell_* $table] ? "delay" : "slew"}]
    set line "${indent}values(\"[early_table [list $pin $related $type $edge] $quantity]\");"
  }
  lappend early $line
}
set early_file $build_dir/views/${design}_${corner}_early.lib
set channel [open $early_file w]
puts -nonewline $channel [join $early \n]
close $channel

prepend $late_file "/* make views (flow/views.tcl): late view at $corner, read with read_liberty -max; the early clock-to-output tables are in ${design}_${corner}_early.lib */"
prepend $early_file "/* make views (flow/views.tcl): early view at $corner, read with read_liberty -min; equal to ${design}_$corner.lib but for the early clock-to-output tables */"
