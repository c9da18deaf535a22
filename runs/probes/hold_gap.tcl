# Probe, not part of the flow: hold slack of every register and SRAM input at
# one view, one line an endpoint, and the gap between two such files. Used to
# set the clock-tree stage's hold margin (runs/release_1_1.rst).
#   HOLD_DB=build/motion_estimator/cts.odb HOLD_SPEF= HOLD_CORNERS=fast HOLD_SCENE=fast HOLD_ORDER=flow \
#   HOLD_OUT=cts_ff.tsv BUILD_DIR=/tmp openroad -no_init -exit -threads 4 runs/probes/hold_gap.tcl
#   tclsh runs/probes/hold_gap.tcl cts_ff.tsv signoff_ff.tsv
# HOLD_SPEF empty estimates the wires from placement. HOLD_ORDER=signoff reads
# the SPEF again after the constraints, as sign-off does. HOLD_STRIP=1 takes
# the hold buffers out first. HOLD_SPEF_PER_CORNER=1 reads it for each corner.
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc read_slacks {file} {
  set slacks [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin class slack
    regsub -all {\\/} $pin / pin
    dict set slacks $pin [list $class $slack]
  }
  close $handle
  return $slacks
}

# comparison of two endpoint files under tclsh
if {[info commands ord::get_db] eq ""} {
  lassign $argv estimated_file extracted_file
  set estimated [read_slacks $estimated_file]
  set extracted [read_slacks $extracted_file]
  set gaps [dict create all {}]
  set missing 0
  dict for {pin entry} $estimated {
    lassign $entry class slack
    if {$class eq "port" || $slack >= 30} continue
    if {![dict exists $extracted $pin]} {
      incr missing
      continue
    }
    set gap [expr {[lindex [dict get $extracted $pin] 1] - $slack}]
    dict lappend gaps all $gap
    dict lappend gaps $class $gap
  }
  puts "endpoints below 30 ps estimated: [llength [dict get $gaps all]] matched, $missing not found"
  puts [format "%-6s %6s %7s %7s %7s %7s %7s" class count mean p1 p5 p50 worst]
  dict for {class values} $gaps {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-6s %6d %7.2f %7.2f %7.2f %7.2f %7.2f" $class [llength $values] $mean \
      [percentile $values 0.01] [percentile $values 0.05] [percentile $values 0.5] [tcl::mathfunc::min {*}$values]]
  }
  exit
}

# one endpoint file per database and corner
source flow/setup.tcl
set_thread_count 4
source $platform/liberty_suppressions.tcl
define_corners {*}$::env(HOLD_CORNERS)
foreach corner $::env(HOLD_CORNERS) {
  set files [cell_libraries [dict get {fast FF slow SS} $corner] $vts]
  foreach file [concat $files [macro_libraries]] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1

# Hold buffers come out to show the slack ahead of hold repair.
if {[info exists ::env(HOLD_STRIP)]} {
  set buffers [lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    sta::find_instance [$inst getName]
  }]
  rsz::remove_buffers_cmd $buffers
}

# The sign-off extraction uses | as its divider, so it is read with that
# divider in force. Sign-off reads it again after the constraints, because
# their port loads do not reach a net whose reduced model already exists.
proc read_parasitics {spef} {
  if {$spef eq ""} {
    set_parasitic_estimates
    estimate_parasitics -placement
  } else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {[info exists ::env(HOLD_SPEF_PER_CORNER)]} {
      foreach corner $::env(HOLD_CORNERS) {
        read_spef -corner $corner $spef
      }
    } else {
      read_spef $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics $::env(HOLD_SPEF)
read_mode func
set_propagated_clock [all_clocks]
if {$::env(HOLD_ORDER) eq "signoff"} {
  read_parasitics $::env(HOLD_SPEF)
}

set start [clock seconds]
set worst [dict create]
foreach end [sta::find_timing_paths -path_delay min -scenes $::env(HOLD_SCENE) -group_path_count 10000000] {
  set pin [$end pin]
  set slack [expr {[$end slack] * 1e12}]
  set name [sta::get_full_name $pin]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
    if {[$pin is_top_level_port]} {
      set class port
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set class sram
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set class si
    } else {
      set class flop
    }
    dict set worst $name [list $class $slack]
  }
}
set handle [open $::env(HOLD_OUT) w]
dict for {name entry} $worst {
  puts $handle [join [list $name {*}$entry] \t]
}
close $handle
set slacks [lmap {name entry} $worst {lindex $entry 1}]
puts [format "hold_gap: %d endpoints, worst %.2f ps, %d s" [dict size $worst] [tcl::mathfunc::min {*}$slacks] \
  [expr {[clock seconds] - $start}]]
