proc fail {message} {
  puts "breakdown: error, $message"
  exit 1
}

proc show {line} {
  puts "breakdown: $line"
}

proc plain {name} {
  string map {\\ {}} $name
}

# first hierarchy level of an instance name, before its first unescaped slash
proc unit_of {name} {
  if {[regexp {^((?:[^\\/]|\\.)+?)/} $name -> unit]} {
    return [plain $unit]
  }
  return top
}

proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc master_mix {counts} {
  set mix {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend mix "$name $count"
  }
  join $mix {, }
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# inputs
foreach {variable name} {BREAKDOWN_ODB database BREAKDOWN_SDC sdc} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  set $name $::env($variable)
}
set spef [expr {[info exists ::env(BREAKDOWN_SPEF)] ? $::env(BREAKDOWN_SPEF) : ""}]
set activity [expr {[info exists ::env(BREAKDOWN_ACTIVITY)] ? $::env(BREAKDOWN_ACTIVITY) : ""}]
set corner [expr {[info exists ::env(BREAKDOWN_CORNER)] ? $::env(BREAKDOWN_CORNER) : "typical"}]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "corner $corner is not slow, typical or fast"
}
foreach file [concat $database $sdc $spef $activity] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

if {[catch {
  # setup.tcl reads BUILD_DIR on loading, and nothing here writes there
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $database]
  }
  source flow/setup.tcl

  # design and libraries
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used_vts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name ni $macro_masters} {
        fail "no Liberty view of macro $name"
      }
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && $vt ni $used_vts} {
      lappend used_vts $vt
    }
  }
  if {![llength $used_vts]} {
    fail "no ASAP7 standard cells in $database"
  }
  source $platform/liberty_suppressions.tcl
  foreach file [concat [cell_libraries [dict get $corner_tags $corner] [lsort $used_vts]] [macro_libraries]] {
    read_liberty $file
  }

  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    # The reader escapes every slash inside a name unless the timer uses the
    # divider of the SPEF, so it is switched for the read.
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0 && ![regexp {^\*NAME_MAP|^\*PORTS|^\*D_NET} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set parasitics "SPEF $spef"
  } else {
    set_parasitic_estimates
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # cell kinds by master
  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]" 1
  }
  set register_masters {}
  foreach cell [all_registers -cells] {
    dict set register_masters [get_property $cell ref_name] 1
  }
  set repeater_masters {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $repeater_masters $name]} continue
    set cell [get_lib_cells -quiet */$name]
    dict set repeater_masters $name [expr {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }

  # hold buffers
  # The resizer names a hold buffer hold<number>, under the module of the
  # net that it splits where that net is inside one.
  set hold_pattern {(^|/)hold[0-9]+$}
  set holds {}
  foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      lappend holds $inst
    }
  }
  if {![llength $holds]} {
    fail "no instance matches $hold_pattern"
  }

  set class_buffers {}
  set class_shared {}
  set mixed 0
  set other_masters {}
  set other_holds 0
  set class_endpoints {}
  set unit_buffers {}
  set hold_masters {}
  set other_names {}
  set endpoint_class {}
  foreach hold $holds {
    dict incr hold_masters [$hold getMaster]

    # forward through further hold buffers to the first other loads
    set queue [list $hold]
    set seen [dict create $hold 1]
    set classes {}
    set units {}
    while {[llength $queue]} {
      set queue [lassign $queue buffer]
      set nets [output_nets $buffer]
      if {![llength $nets]} {
        set endpoint "[plain [$buffer getName]] (no load)"
        dict set endpoint_class $endpoint other
        dict set classes other 1
        dict set units top 1
        continue
      }
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set load_name [$load getName]
          if {[regexp $hold_pattern $load_name]} {
            if {![dict exists $seen $load]} {
              dict set seen $load 1
              lappend queue $load
            }
            continue
          }
          set load_master [[$load getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[[$load getMaster] isBlock]} {
            set class "sram input"
            set unit [plain $load_name]
          } else {
            if {$pin eq "SI" && [string match SDFH* $load_master]} {
              set class "scan input"
            } elseif {[dict exists $register_masters $load_master]} {
              set class "flop input"
            } else {
              set class other
            }
            set unit [unit_of $load_name]
          }
          set endpoint "[plain $load_name]/$pin"
          if {$class eq "other" && ![dict exists $endpoint_class $endpoint]} {
            dict incr other_masters $load_master
            if {[regexp {/hold[0-9]+$} $load_name]} {
              incr other_holds
            }
          }
          dict set endpoint_class $endpoint $class
          dict set classes $class 1
          dict set units $unit 1
        }
        foreach bterm [$net getBTerms] {
          set endpoint [plain [$bterm getName]]
          dict set endpoint_class $endpoint "output port"
          dict set classes "output port" 1
          dict set units ports 1
        }
      }
    }
    if {[dict size $classes] == 1} {
      dict incr class_buffers [lindex [dict keys $classes] 0]
    } else {
      incr mixed
      foreach class [dict keys $classes] {
        dict incr class_shared $class
      }
    }
    foreach unit [dict keys $units] {
      dict incr unit_buffers $unit
    }
  }
  dict for {endpoint class} $endpoint_class {
    dict incr class_endpoints $class
    if {$class eq "other" && [llength $other_names] < 5} {
      lappend other_names $endpoint
    }
  }

  show "hold buffers: [llength $holds] instances named $hold_pattern in $database"
  show [format "  %-14s %8s %12s %10s" class buffers "with others" endpoints]
  foreach class {"sram input" "scan input" "flop input" "output port" other} {
    set row {}
    foreach table [list $class_buffers $class_shared $class_endpoints] {
      lappend row [expr {[dict exists $table $class] ? [dict get $table $class] : 0}]
    }
    show [format "  %-14s %8d %12d %10d" $class {*}$row]
  }
  show [format "  %-14s %8d %12s %10d" total [llength $holds] "" [dict size $endpoint_class]]
  show "  buffers feed one class alone, and the $mixed that feed several classes count in each under with others"
  if {[llength $other_names]} {
    show "  other endpoints, first [llength $other_names]: [join $other_names {, }]"
    show "  other endpoints by master: [master_mix $other_masters]"
    show "  other endpoints that are hold buffers under a module: $other_holds"
  }
  show ""
  show "hold buffers by unit of their endpoints (a chain that feeds several units counts in each)"
  show [format "  %-40s %8s" unit buffers]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_buffers] {
    show [format "  %-40s %8d" $unit $count]
  }
  show ""
  show "hold buffers by master"
  show [format "  %-24s %8s %12s" master count "area um2"]
  set total_area 0
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
    set area [expr {$count * [area_of $master]}]
    set total_area [expr {$total_area + $area}]
    show [format "  %-24s %8d %12.2f" [$master getName] $count $area]
  }
  show [format "  %-24s %8d %12.2f" total [llength $holds] $total_area]
  show ""

  # clock tree, traced from the clock ports
  set tree {}
  set sinks {}
  set stray {}
  foreach port {clk axil_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin "$master_name/[[$iterm getMTerm] getName]"
        if {[string match ICG* $master_name] || [dict get $repeater_masters $master_name]} {
          if {![dict exists $tree $inst]} {
            dict set tree $inst 1
            lappend queue {*}[output_nets $inst]
          }
        } elseif {[dict exists $register_clock_pins $pin]} {
          dict incr sinks "$port [expr {[$master isBlock] ? {sram} : {register}}]"
        } else {
          lappend stray "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {![dict size $tree] || ![dict size $sinks]} {
    fail "no clock tree reached from clk and axil_clk ([dict size $tree] cells, [dict size $sinks] kinds of clock pin)"
  }

  set with_power [expr {$spef ne "" && $activity ne ""}]
  set roles {"root and trunk" "cluster and branch" "sram feed and pin" "skew delay" "clock gate" other}
  set role_of {}
  foreach inst [dict keys $tree] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {$name in {clk_root axil_clk_root}} {
      set role "root and trunk"
    } elseif {[string match ICG* $master_name]} {
      set role "clock gate"
    } elseif {[regexp {^clkbuf_(feed|pin)_} $name]} {
      set role "sram feed and pin"
    } elseif {[regexp {^clkdelay_} $name]} {
      set role "skew delay"
    } elseif {[regexp {^(clkbuf_|clkload)} $name]} {
      set role "cluster and branch"
    } else {
      set role other
    }
    dict set role_of $inst $role
  }
  set named 0
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_root|axil_clk_root|clkbuf_|clkload|clkdelay_)} [$inst getName]] && ![dict exists $tree $inst]} {
      incr named
    }
  }

  # clock-tree roles, printed once their power is known
  set role_table {}
  foreach role $roles {
    dict set role_table $role {count 0 area 0 power 0 masters {}}
  }
  dict for {inst role} $role_of {
    set master [$inst getMaster]
    dict with role_table $role {
      incr count
      set area [expr {$area + [area_of $master]}]
      dict incr masters [$master getName]
    }
  }

  # activity
  if {$activity ne ""} {
    # the activity file fills an array in namespace so
    namespace eval ::so {}
    uplevel #0 [list source $activity]
    set activity_line "activity file $activity"
  } else {
    set activity_line "no activity file: default activity"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source eq "unannotated"} {
        set unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  if {$unannotated eq ""} {
    fail "can't read report_activity_annotation: [string trim $annotation]"
  }

  if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set parasitic_report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $parasitic_report -> bare_drivers]
        || ![regexp {Found (\d+) partially unannotated drivers} $parasitic_report -> partial_drivers]} {
      fail "can't read report_parasitic_annotation: [string trim $parasitic_report]"
    }
  }

  # power by group
  sta::redirect_string_begin
  report_power -digits 6
  set power_report [sta::redirect_string_end]
  set groups {}
  foreach line [split $power_report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      fail "report_power gave no $group row"
    }
    foreach value [dict get $groups $group] {
      if {![string is double -strict $value]} {
        fail "report_power $group row holds $value"
      }
    }
  }
  set total_w [lindex [dict get $groups Total] 3]
  if {$total_w <= 0} {
    fail "report_power total is $total_w W"
  }

  # power per cell
  set signal_masters {}
  set silent {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![dict exists $signal_masters $master]} {
      set signals 0
      foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
      }
      dict set signal_masters $master $signals
    }
    if {![dict get $signal_masters $master]} continue
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    set cell_power [expr {$internal + $switching + $leakage}]
    if {$cell_power == 0} {
      lappend silent [get_full_name $cell]
    }
    if {$with_power && [dict exists $role_of $inst]} {
      dict with role_table [dict get $role_of $inst] {
        set power [expr {$power + $cell_power}]
      }
    }
  }
  if {![dict size $signal_masters]} {
    fail "no cells in the timer"
  }

  set clock_sinks {}
  dict for {key count} $sinks {
    lappend clock_sinks "$count $key clock pins"
  }
  show "clock-tree cells: [dict size $tree] traced from clk and axil_clk, reaching [join $clock_sinks {, }]"
  if {$with_power} {
    show [format "  %-20s %6s %10s %10s" role count "area um2" "power mW"]
  } else {
    show [format "  %-20s %6s %10s" role count "area um2"]
  }
  set role_count 0
  set role_area 0
  set role_power 0
  foreach role $roles {
    dict with role_table $role {
      set role_count [expr {$role_count + $count}]
      set role_area [expr {$role_area + $area}]
      set role_power [expr {$role_power + $power * 1e3}]
      if {$with_power} {
        show [format "  %-20s %6d %10.2f %10.3f" $role $count $area [expr {$power * 1e3}]]
      } else {
        show [format "  %-20s %6d %10.2f" $role $count $area]
      }
    }
  }
  if {$with_power} {
    show [format "  %-20s %6d %10.2f %10.3f" total $role_count $role_area $role_power]
    show [format "  report_power clock group: %.3f mW" [expr {[lindex [dict get $groups Clock] 3] * 1e3}]]
  } else {
    show [format "  %-20s %6d %10.2f" total $role_count $role_area]
    show "  power per role needs both a SPEF and an activity file"
  }
  show ""
  show "clock-tree masters by role"
  foreach role $roles {
    set masters [dict get $role_table $role masters]
    if {[llength $masters]} {
      show "  $role: [master_mix $masters]"
    }
  }
  set other_patterns {}
  dict for {inst role} $role_of {
    if {$role eq "other"} {
      dict incr other_patterns [regsub -all {[0-9]+} [plain [$inst getName]] N]
    }
  }
  if {[dict size $other_patterns]} {
    show "  other by name, digits as N: [master_mix $other_patterns]"
  }
  if {[llength $stray]} {
    show "  clock loads that are neither tree cells nor register or sram clock pins: [llength $stray], such as [join [lrange $stray 0 4] {, }]"
  }
  show "  cells named as tree cells but not reached from a clock port: $named"
  show ""

  show "power by group at the [dict get $corner_tags $corner] corner ([lsort $used_vts] cells and the sram views), report_power"
  show "  $activity_line"
  show "  pins annotated $annotated, not annotated $unannotated"
  show "  parasitics: $parasitics"
  if {$spef ne ""} {
    show "  drivers without parasitics $bare_drivers, with part of their net $partial_drivers"
  }
  show [format "  %-14s %10s %10s %10s %10s %7s" group internal switching leakage "total mW" share]
  foreach {group label} {Clock "clock network" Sequential registers Combinational combinational Macro macros Pad pads Total total} {
    lassign [dict get $groups $group] internal switching leakage total
    show [format "  %-14s %10.3f %10.3f %10.3f %10.3f %6.1f%%" $label \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $total_w}]]
  }
  if {[llength $silent]} {
    show "  cells with signal pins and no power at all: [llength $silent], such as [join [lrange $silent 0 4] {, }]"
  }
} message]} {
  fail $message
}
