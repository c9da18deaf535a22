source flow/setup.tcl

# all three corners, so that each port budget's reference register is the one
# nearest its clock's mean arrival at every corner
set mode $::env(VIEW_MODE)
set corners {SS TT FF}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [cell_libraries $corner $vts] [macro_libraries]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/eco.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
set ::clock_tree_built 1
read_mode $mode

# The chip reads the constraints without the sign-off helper, so the reference
# registers that it chose are written out by name.
set channel [open constraints/$mode.sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out [list "# make views (flow/views_sdc.tcl): constraints/$mode.sdc for the routed macro, with the port budgets' reference registers written out" ""]
foreach line $lines {
  if {$line eq "source /opt/signoff/sdc.tcl"} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "constraints/$mode.sdc: $clock has [llength $chosen] reference registers"
    }
    set pin [string range [lindex $chosen 0] [string length $clock,] end]
    set means [lmap corner $corners {format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]}]
    lappend out "# the register nearest the mean arrival of $clock ([join $means {, }])"
    lappend out [list set $variable [list -clock $clock -reference_pin $pin]]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $line]} {
    error "constraints/$mode.sdc: no stand-alone form for '$line'"
  }
  lappend out $line
}
set channel [open $build_dir/views/${design}_$mode.sdc w]
puts $channel [join $out \n]
close $channel
