#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
CHECK_ARGS=$(printf '%s\n' "$@") exec openroad -no_init -no_splash -exit "$0"

set usage "usage: scripts/clock_tree.tcl DATABASE.odb slow|fast SDC \[SPEF\]"
set latency_limit 350
set skew_limit 80

proc fail {message} {
  puts "clock_tree: FAIL, $message"
  exit 1
}

set arguments [split [string trimright $::env(CHECK_ARGS) \n] \n]
if {[llength $arguments] < 3 || [llength $arguments] > 4} {
  fail $usage
}
lassign $arguments database corner sdc spef
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  fail "corner $corner is not slow, fast or typical"
}
foreach file [concat $database $sdc $spef] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

# a tool error also ends in one verdict line
if {[catch {
  # design and libraries of the corner
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform/lib/NLDM
  set tag [dict get $corner_tags $corner]
  read_db $database
  source $platform/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
      read_liberty $file
    }
  }

  # the SRAM views are typical only, so every corner reads them
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [$inst getName]
      set name [$master getName]
      if {![info exists read_macros($name)]} {
        if {![file readable $lib_dir/$name.lib]} {
          fail "no Liberty view of macro $name"
        }
        read_liberty $lib_dir/$name.lib
        set read_macros($name) 1
      }
    }
  }

  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # every register clock pin and every macro clock pin
  set sinks [all_registers -clock_pins]
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro]] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }

  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      fail "no clock reaches $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no rising arrival at $name"
    }
    foreach clock $clocks {
      lappend latencies([get_name $clock]) [list $arrival $name]
    }
  }
} message]} {
  fail $message
}

set verdict PASS
set figures {}
foreach clock [lsort [array names latencies]] {
  set sorted [lsort -real -index 0 $latencies($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock [llength $sorted] $latest $latest_pin $earliest $earliest_pin $skew]
  if {$latest > $latency_limit || $skew > $skew_limit} {
    set verdict FAIL
  }
  lappend figures [format "%s %.1f/%.1f ps" $clock $latest $skew]
}
foreach clock {clk axil_clk} {
  if {![info exists latencies($clock)]} {
    fail "no sinks of clock $clock"
  }
}

puts "clock_tree $corner: $verdict, [join $figures {, }] (insertion/skew, limits $latency_limit/$skew_limit ps, $parasitics)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
