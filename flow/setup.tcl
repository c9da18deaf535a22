foreach file [lsort [glob flow/settings/*.tcl]] {
  source $file
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)
set macro_masters {fakeram7_256x256 fakeram_256x128}

proc cell_libraries {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  return $files
}

proc macro_libraries {} {
  global lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc read_physical {vts} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# the macros have a typical view only, so both corners read it
proc read_timing {vts} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach file [cell_libraries SS $vts] {
    read_liberty -corner slow $file
  }
  foreach file [cell_libraries FF $vts] {
    read_liberty -corner fast $file
  }
  foreach file [macro_libraries] {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
  }
}

proc set_parasitic_estimates {} {
  global platform cts_clock_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cts_clock_layer
}

proc open_stage {stage} {
  global build_dir vts threads
  set_thread_count $threads
  read_timing $vts
  read_db $build_dir/$stage.odb
  set_parasitic_estimates
}

# a constraint that matches nothing stops the flow
proc read_mode {mode} {
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  set log [utl::teeStringEnd]
  foreach line [split $log \n] {
    if {[regexp {not found} $line]} {
      error "constraints/$mode.sdc: $line"
    }
  }
}

# so does an endpoint that no constraint reaches, where a set_max_delay counts as one
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set loose {}
  foreach line [split $log \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
        lappend loose $name
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints: [lrange $loose 0 9]"
  }
}

# Electrical repair skips nets that case analysis holds, and the scan enable
# reaches every scan flop, so the test-control registers are set free for it.
proc release_test_control {} {
  foreach net {scan_enable_q test_mode_q} {
    unset_case_analysis [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  }
  unset_case_analysis [get_ports {scan_enable test_mode}]
}

# every supply pin on its net, and each net in one piece up to its pins
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# objects by query
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$name\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: found [llength $found] instances"
  }
  return [lindex $found 0]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
      lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] {lindex $entry 2}]
}

# The hold cells are on the placement's dont-use list (*xp*), and only hold
# repair in functional mode takes them: their delay at SS is nearly three times
# that at FF, against 1.6 for BUFx2, and shift mode would not see the setup
# that a long hold chain costs.
proc repair_hold {margin} {
  global hold_cells
  set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# The scan-in port paths have the least setup of any (a 640 ps input budget),
# and hold repair puts one delay cell on each, whichever fits its miss. On
# release 1.0's placed database at the clock-tree stage, chain 0's HB4xp67
# took 76 ps at SS and left hold at FF 14 ps above the margin, which set the
# worst setup at global route. Each hold cell between a scan input and its
# chain's first flop is set to the master, of BUFx2 and the hold cells, with
# the most setup slack that keeps the hold margin at that flop. Timing is
# read from the current parasitics, in the mode read last.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc size_scan_in_hold_cells {margin {insert 0}} {
  global hold_cells
  set block [ord::get_db_block]
  set masters [concat BUFx2_ASAP7_75t_L $hold_cells]
  set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  unset_dont_use $cells
  foreach bterm [$block getBTerms] {
    if {![string match south_scan_in* [$bterm getName]]} continue
    # the repeaters from the port to the first flop's scan input
    set net [$bterm getNet]
    set path {}
    set end ""
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {[llength $loads] != 1} {
        error "size_scan_in_hold_cells: [$bterm getName] reaches [llength $loads] loads on [$net getName]"
      }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set end "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"
        break
      }
      lappend path $inst
      set net [[lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getNet]
    }
    if {$end eq "" || ![string match */SI $end]} {
      error "size_scan_in_hold_cells: [$bterm getName] ends at '$end', not a scan input"
    }
    set pin [get_pins $end]
    foreach inst $path {
      if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
      set name [$inst getName]
      set original [[$inst getMaster] getName]
      set best $original
      set best_setup [get_property $pin slack_max]
      set before $best_setup
      foreach master $masters {
        if {$master eq $original} continue
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin && $setup > $best_setup} {
          set best $master
          set best_setup $setup
        }
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
      puts [format "scan-in hold cell %s on %s: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" \
        $name [$bterm getName] $original $best $before [get_property $pin slack_max] [get_property $pin slack_min]]
    }

    # Hold repair inserts no cell where its own cell (HB4xp67, 76 ps at SS)
    # would break setup, and left the first flops of chains 2, 4 and 6 at
    # +2.2 to +6.1 ps of hold at FF in the ECO stage of 013791b (RSZ-0064).
    # With insert set (the ECO stage, on extracted wires), one more cell goes
    # ahead of the scan input then, of the master that keeps the margin with
    # the most setup slack, or else the most hold. The earlier stages repair
    # on estimates that later stages repair again, and add no cell here.
    set hold [get_property $pin slack_min]
    if {$insert && $hold < $margin} {
      set before_setup [get_property $pin slack_max]
      insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $masters 0]] 0] -load_pins [list $pin] \
        -buffer_name hold -net_name hold_net
      # the command numbers the names, so the cell is found as the new driver
      set end_inst [string range $end 0 [expr {[string last / $end] - 1}]]
      set driver [driver_of [[[$block findInst $end_inst] findITerm SI] getNet]]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne [lindex $masters 0]} {
        error "size_scan_in_hold_cells: no new cell ahead of $end"
      }
      set added [$driver getName]
      set best ""
      set best_key {}
      foreach master $masters {
        replace_cell [get_cells $added] [lindex [get_lib_cells */$master] 0]
        set hold_now [get_property $pin slack_min]
        set setup_now [get_property $pin slack_max]
        set key [expr {$hold_now >= $margin ? [list 1 $setup_now] : [list 0 $hold_now]}]
        if {$best eq "" || [lindex $key 0] > [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
          set best $master
          set best_key $key
        }
      }
      replace_cell [get_cells $added] [lindex [get_lib_cells */$best] 0]
      puts [format "scan-in hold cell %s added on %s: %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $added [$bterm getName] $best $before_setup [get_property $pin slack_max] $hold [get_property $pin slack_min]]
    }
  }
  set_dont_use $cells
}

# One read without -corner leaves the fast corner on estimated wires: the ECO
# round's hold at FF differed from sign-off's by up to 25 ps that way.
proc read_extraction {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
