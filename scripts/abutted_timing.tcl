#!/bin/sh
# sta takes no script arguments, so they travel in the environment \
CHECK_ARGS=$(printf '%s\n' "$@") exec sta -no_init -no_splash -exit "$0"

set usage "usage: scripts/abutted_timing.tcl NETLIST slow|fast SPEF \[func|shift\] \[NAME=VALUE ...\]"

proc fail {message} {
  puts "abutted_timing: FAIL, $message"
  exit 1
}

set arguments [split [string trimright $::env(CHECK_ARGS) \n] \n]
if {[llength $arguments] < 3} {
  fail $usage
}
set arguments [lassign $arguments netlist corner spef]
set mode func
if {[llength $arguments] && ![string match *=* [lindex $arguments 0]]} {
  set arguments [lassign $arguments mode]
}

# budget values of the block constraints, in ps
set budget {
  clk_period 909
  axil_period 1818
  shift_period 5000
  setup_uncertainty 30
  hold_uncertainty 10
  clock_pin_skew 20
  derate 0.05
  macro_derate 0.10
  work build/checks/abutted
}
foreach argument $arguments {
  if {![regexp {^(\w+)=(.+)$} $argument -> key value] || ![dict exists $budget $key]} {
    fail "unknown argument $argument"
  }
  dict set budget $key $value
}
dict with budget {}

set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  fail "corner $corner is not slow, fast or typical"
}
if {$mode ni {func shift}} {
  fail "mode $mode is not func or shift"
}
foreach file [list $netlist $spef] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

# names that hold a '/' are rewritten in copies of both files (scripts/flat_names.py)
file mkdir $work
if {[catch {exec python3 [file join [file dirname [info script]] flat_names.py] $netlist $spef \
    $work/block.v $work/block.spef} message]} {
  fail "flat_names.py: $message"
}
puts $message
set netlist $work/block.v
set spef $work/block.spef

# ports of the macro, from the netlist
set file [open $netlist]
set text [read $file]
close $file
if {![regexp {module\s+motion_estimator\s*\(} $text]} {
  fail "$netlist holds no module motion_estimator"
}
set ports {}
foreach {- direction range name} [regexp -all -inline {(?:^|\n)\s*(input|output)\s+(\[\d+:\d+\]\s*)?\\?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  dict set ports $name [list $direction [string trim $range]]
}
unset text
foreach name {clk axil_clk south_scan_in north_scan_out south_axil_reset_n north_axil_reset_n} {
  if {![dict exists $ports $name]} {
    fail "$netlist: motion_estimator has no port $name"
  }
}

proc partner {name} {
  if {$name eq "south_scan_in"} {
    return north_scan_out
  }
  return [regsub {^south_} $name north_]
}

# two instances abutted: the lower one's north edge meets the upper one's south edge
set shared {clk axil_clk test_mode scan_enable}
set wrapper_ports $shared
set declarations {}
set lower {}
set upper {}
dict for {name entry} $ports {
  lassign $entry direction range
  if {$name in $shared} {
    lappend declarations "  input $range $name;"
    lappend lower ".$name\($name\)"
    lappend upper ".$name\($name\)"
    continue
  }
  if {[string match south_* $name]} {
    set north [partner $name]
    if {![dict exists $ports $north]} {
      fail "$name has no partner $north"
    }
    if {[lindex [dict get $ports $north] 0] eq $direction} {
      fail "$name and $north have one direction"
    }
    lappend declarations "  wire $range seam_$north;"
    lappend lower ".$north\(seam_$north\)"
    lappend upper ".$name\(seam_$north\)"
    lappend declarations "  $direction $range lower_$name;"
    lappend lower ".$name\(lower_$name\)"
    lappend wrapper_ports lower_$name
  } elseif {[string match north_* $name]} {
    lappend declarations "  $direction $range upper_$name;"
    lappend upper ".$name\(upper_$name\)"
    lappend wrapper_ports upper_$name
  } else {
    foreach side {lower upper} {
      lappend declarations "  $direction $range ${side}_$name;"
      lappend $side ".$name\(${side}_$name\)"
      lappend wrapper_ports ${side}_$name
    }
  }
}
file mkdir $work
set wrapper $work/abutted_pair.v
set file [open $wrapper w]
puts $file "module abutted_pair ([join $wrapper_ports {, }]);"
puts $file [join $declarations \n]
puts $file "  motion_estimator u_lower ([join $lower {, }]);"
puts $file "  motion_estimator u_upper ([join $upper {, }]);"
puts $file "endmodule"
close $file

# seam nets: each half lies in its own instance's SPEF, and sta joins no
# parasitics across a -path boundary, so the halves are merged into one net
# whose two port nodes become one junction; coupling is grounded at this net's node
set wanted {}
dict for {name entry} $ports {
  if {[string match south_* $name]} {
    lappend wanted [partner $name] u_lower $name u_upper
  }
}
set halves {}
set names {}
set header {}
set divider /
set file [open $spef]
set section header
set current ""
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$section eq "header" && $first eq "*NAME_MAP"} {
    set section map
  } elseif {$first eq "*D_NET"} {
    set section net
    set reference [lindex $words 1]
    set current ""
    set part 0
    set kept {{} {} {}}
  } elseif {$section eq "net"} {
    if {$first in {*CONN *CAP *RES}} {
      set part [dict get {*CONN 1 *CAP 2 *RES 3} $first]
    } elseif {$first eq "*END"} {
      if {$current ne ""} {
        dict set halves $current [list $reference {*}$kept]
      }
      set section done
    } elseif {$part == 1 && $first eq "*P"} {
      set port [string map {\\ {}} [lindex $words 1]]
      regexp {^([^\[]+)} $port -> base
      if {[dict exists $wanted $base]} {
        if {$current ne ""} {
          fail "$spef: ports $current and $port share a net"
        }
        set current $port
      }
      lset kept 0 [concat [lindex $kept 0] [list $words]]
    } elseif {$part && ($current ne "" || $part == 1) && [llength $words]} {
      lset kept [expr {$part - 1}] [concat [lindex $kept [expr {$part - 1}]] [list $words]]
    }
  } elseif {$section eq "map" && [regexp {^\*\d+$} $first]} {
    dict set names $first [lindex $words 1]
  } elseif {$section eq "header" && [llength $words]} {
    if {$first eq "*DIVIDER"} {
      set divider [lindex $words 1]
    }
    lappend header [expr {$first eq "*DESIGN" ? "*DESIGN \"abutted_pair\"" : $line}]
  }
}
close $file

# The seam file keeps the block file's divider. A flat instance name that
# holds a '/' (u_column_slice/wire1644) has it escaped, so that it stays one
# name below the instance; otherwise the reader drops its parasitics.
proc below {side name} {
  global divider
  return $side$divider[regsub -all {([^\\])/} $name {\1\\/}]
}

proc seam_node {token side reference port seam names offset own} {
  if {[string map {\\ {}} $token] eq $port} {
    return $seam:1
  }
  if {[regexp "^[string map {* \\*} $reference]:(\\d+)\$" $token -> index]} {
    return $seam:[expr {$offset + $index}]
  }
  if {$token ni $own} {
    return ""
  }
  if {[regexp {^(\*\d+):(\S+)$} $token -> instance pin] && [dict exists $names $instance]} {
    return [below $side [dict get $names $instance]]:$pin
  }
  return [below $side $token]
}

set merged {}
set seam_count 0
dict for {name entry} $ports {
  if {![string match south_* $name]} continue
  set north [partner $name]
  set bits {""}
  if {[regexp {\[(\d+):(\d+)\]} [lindex $entry 1] -> msb lsb]} {
    set bits {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "\[$bit\]"
    }
  }
  foreach bit $bits {
    set seam seam_$north$bit
    set pins {}
    set caps {}
    set resistors {}
    set total 0.0
    foreach {port side offset} [list $north$bit u_lower 1000000 $name$bit u_upper 2000000] {
      if {![dict exists $halves $port]} {
        fail "$spef has no net of port $port"
      }
      lassign [dict get $halves $port] reference connections capacitances resistances
      set own {}
      foreach words $connections {
        if {[lindex $words 0] eq "*I"} {
          lappend own [lindex $words 1]
        }
      }
      foreach words $connections {
        if {[lindex $words 0] eq "*I"} {
          set node [seam_node [lindex $words 1] $side $reference $port $seam $names $offset $own]
          lappend pins "*I $node [lrange $words 2 end]"
        }
      }
      foreach words $capacitances {
        set node [seam_node [lindex $words 1] $side $reference $port $seam $names $offset $own]
        if {[llength $words] == 4 && $node eq ""} {
          set node [seam_node [lindex $words 2] $side $reference $port $seam $names $offset $own]
        }
        if {$node eq ""} {
          fail "$spef: net of $port: can't place '[join $words]'"
        }
        set value [lindex $words end]
        set total [expr {$total + $value}]
        lappend caps "[expr {[llength $caps] + 1}] $node $value"
      }
      foreach words $resistances {
        set from [seam_node [lindex $words 1] $side $reference $port $seam $names $offset $own]
        set to [seam_node [lindex $words 2] $side $reference $port $seam $names $offset $own]
        if {$from eq "" || $to eq ""} {
          fail "$spef: net of $port: can't place '[join $words]'"
        }
        lappend resistors "[expr {[llength $resistors] + 1}] $from $to [lindex $words 3]"
      }
    }
    append merged "*D_NET $seam $total\n*CONN\n[join $pins \n]\n*CAP\n[join $caps \n]\n*RES\n[join $resistors \n]\n*END\n\n"
    incr seam_count
  }
}
file mkdir $work
set seam_spef $work/seam_$corner.spef
set file [open $seam_spef w]
puts $file [join $header \n]
puts $file ""
puts -nonewline $file $merged
close $file

# a tool error also ends in one verdict line
if {[catch {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get $corner_tags $corner]
  foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }

  # the SRAM views are typical only, so every corner reads them
  foreach macro {fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $netlist
  read_verilog $wrapper
  link_design abutted_pair
  read_spef -path u_lower $spef
  read_spef -path u_upper $spef
  # a seam node that the reader can't find would leave its wire out unseen
  sta::redirect_string_begin
  read_spef $seam_spef
  set spef_log [sta::redirect_string_end]
  foreach line [split $spef_log \n] {
    if {[string match "*not found*" $line]} {
      error "$seam_spef: $line"
    }
  }

  # clocks as in the block constraints, one source for both instances
  if {$mode eq "func"} {
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
  } else {
    create_clock -name clk -period $shift_period [get_ports clk]
    create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  foreach {from to} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $clock_pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $clock_pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  }
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axil_clk}]
  set_timing_derate -early [expr {1 - $derate}]
  set_timing_derate -late [expr {1 + $derate}]
  set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
  set_timing_derate -early [expr {1 - $macro_derate}] -cell_delay $macro_cells
  set_timing_derate -late [expr {1 + $macro_derate}] -cell_delay $macro_cells

  # test control, held at the pins and at their registers
  set test [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test [get_ports {scan_enable test_mode}]
  foreach side {u_lower u_upper} {
    foreach net {scan_enable_q test_mode_q} {
      set drivers [get_pins -of_objects [get_nets $side/$net] -filter "direction == output"]
      if {![llength $drivers]} {
        error "no driver of $side/$net"
      }
      set_case_analysis $test $drivers
    }
  }

  # The column reset enters the upper instance's synchronizer, so it has no hold
  # check, as in the block constraints.
  set_false_path -hold -through [get_pins u_upper/south_axil_reset_n]

  # paths across the seam, each way, through the upper instance's south pins;
  # the scan seam carries no functional path, so only shift times it
  set northward {}
  set southward {}
  foreach pin [get_pins u_upper/south_*] {
    if {$mode eq "func" && [string match u_upper/south_scan_in* [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend northward $pin
    } else {
      lappend southward $pin
    }
  }
  set verdict PASS
  set figures {}
  foreach direction {northward southward} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -through [set $direction] -path_delay $delay -group_path_count 1 -sort_by_slack]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set worst_path $path
        }
      }
      if {$worst eq ""} {
        error "no $check path runs $direction across the seam"
      }
      puts [format "%s %s: worst slack %.1f ps, %s to %s" $direction $check $worst \
        [string map {_sl_ /} [get_full_name [get_property $worst_path startpoint]]] \
        [string map {_sl_ /} [get_full_name [get_property $worst_path endpoint]]]]
      if {$worst < 0} {
        set verdict FAIL
      }
      lappend figures [format "%s %s %.1f" $direction $check $worst]
    }
  }
} message]} {
  fail $message
}

puts "abutted_timing $mode $corner: $verdict, [join $figures {, }] ps ($seam_count seam nets stitched)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
