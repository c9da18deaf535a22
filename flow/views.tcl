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
  if {[lsort -unique $obstructed] ne {M1 M2 M3 M4 M5 M6 M7} || [lsort -unique $supply_layers] ne {M7}} {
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
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    dict set outputs $pin $capacitance
  } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> index] && [dict exists $outputs $pin]} {
    set index [lmap value [split $index ,] {string trim $value}]
    if {![info exists loads]} {
      set loads $index
    } elseif {$index ne $loads} {
      error "$late_file: $pin has the load index $index, not $loads"
    }
  }
}

# The early table is the late one less the gap between late and early paths,
# timed at each load of the index with the wire as extracted. A table's load is
# the whole load on the pin, its own capacitance included. A load set after the
# parasitics drops the net's annotation, so they are read again at each point.
set gaps {}
foreach load $loads {
  dict for {name capacitance} $outputs {
    set_load [expr {max(0.0, $load - $capacitance)}] [get_ports $name]
  }
  read_spef $build_dir/eco.spef
  dict for {name capacitance} $outputs {
    if {$load < $capacitance} continue
    set port [get_ports $name]
    foreach edge {rise fall} {
      set times {}
      foreach side {min max} {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
          set path [$path_end path]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set clock [sta::find_clock $clock]
          set related [get_full_name [lindex [get_property $clock sources] 0]]
          set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
          set delay [expr {([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
          set key [list $name $related $type $edge]
          if {![dict exists $times $key $side] || [tcl::mathfunc::$side $delay [dict get $times $key $side]] != [dict get $times $key $side]} {
            dict set times $key $side $delay
          }
        }
      }
      set slew_gap [expr {[get_property $port slew_max_$edge] - [get_property $port slew_min_$edge]}]
      dict for {key sides} $times {
        if {[dict size $sides] != 2} {
          error "[join $key]: no [expr {[dict exists $sides min] ? "late" : "early"}] path at $load fF"
        }
        dict set gaps $key $load [list [expr {[dict get $sides max] - [dict get $sides min]}] $slew_gap]
      }
    }
  }
}

# points below the pin's own capacitance take the gap of the first point above it
proc early_values {key quantity values} {
  global gaps loads
  if {![dict exists $gaps $key]} {
    error "no early path for the arc [join $key]"
  }
  set column [expr {$quantity eq "delay" ? 0 : 1}]
  set measured [dict get $gaps $key]
  set first [lindex [dict keys $measured] 0]
  set early {}
  foreach load $loads value [split $values ,] {
    if {![dict exists $measured $load]} {
      set load $first
    }
    set gap [lindex [dict get $measured $load] $column]
    lappend early [format %.5f [expr {$value - $gap}]]
  }
  return [join $early ,]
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
  } elseif {$type in {rising_edge falling_edge} && [regexp {^(\s*)values\("(.*)"\)} $line -> indent values]} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set quantity [expr {[string match cell_* $table] ? "delay" : "slew"}]
    set line "${indent}values(\"[early_values [list $pin $related $type $edge] $quantity $values]\");"
  }
  lappend early $line
}
set early_file $build_dir/views/${design}_${corner}_early.lib
set channel [open $early_file w]
puts -nonewline $channel [join $early \n]
close $channel

prepend $late_file "/* make views (flow/views.tcl): late view at $corner, read with read_liberty -max; the early clock-to-output tables are in ${design}_${corner}_early.lib */"
prepend $early_file "/* make views (flow/views.tcl): early view at $corner, read with read_liberty -min; equal to ${design}_$corner.lib but for the early clock-to-output tables */"
