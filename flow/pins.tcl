proc track_snap {value layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# west and east edges: a column of pins centred on y
proc layer_width {layer} {
  return [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_side {names side layer pitch centre} {
  global die_width pin_depth
  set x [expr {$side eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
  set y0 [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set y [track_snap $y0 $layer y]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_depth [layer_width $layer]] -placed_status
    set y0 [expr {$y0 + $pitch}]
  }
}

set middle_y [expr {($row_y(2) + $macro_height + $row_y(3)) / 2}]
set row4_y [expr {$row_y(4) + $macro_height / 2}]

# clocks, reset and test mid-west, the pyramid stream around them
set stream [ports_matching pyr_*]
set half [expr {[llength $stream] / 2}]
set west [concat [lrange $stream 0 [expr {$half - 1}]] $clock_pins [lrange $stream $half end]]
place_side $west west $pin_layer_west $pin_pitch_west $middle_y

# vectors east, beside corner-turn B
place_side [ports_matching vec_*] east $pin_layer_east $pin_pitch_east $row4_y

# column bus: each south pin and its north partner share one x
set pairs {}
set scan {}
foreach name [ports_matching south_*] {
  set partner [regsub {^south_} $name north_]
  if {[$block findBTerm $partner] eq "NULL"} {
    set partner [regsub {_in(\[|$)} [regsub {^south_} $name north_] {_out\1}]
  }
  if {[$block findBTerm $partner] eq "NULL"} {
    error "pin $name has no north partner"
  }
  if {[string match south_scan_in* $name]} {
    lappend scan [list $name $partner]
  } else {
    lappend pairs [list $name $partner]
  }
}
set keyed {}
set count [llength $pairs]
for {set i 0} {$i < $count} {incr i} {
  lappend keyed [list [expr {($i + 0.5) / $count}] [lindex $pairs $i]]
}
set count [llength $scan]
for {set i 0} {$i < $count} {incr i} {
  lappend keyed [list [expr {($i + 0.5) / $count}] [lindex $scan $i]]
}
set keyed [lsort -real -index 0 $keyed]
set slots [llength $keyed]
set pitch [expr {max($pin_pitch_column_min, ($core_x1 - $core_x0 - 2 * $macro_pin_channel) / ($slots - 1))}]
set x0 [expr {($core_x0 + $core_x1) / 2 - $pitch * ($slots - 1) / 2}]
foreach entry $keyed {
  lassign [lindex $entry 1] south north
  set x [track_snap $x0 $pin_layer_column x]
  place_pin -pin_name $south -layer $pin_layer_column -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list [layer_width $pin_layer_column] $pin_depth] -placed_status
  place_pin -pin_name $north -layer $pin_layer_column -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list [layer_width $pin_layer_column] $pin_depth] -placed_status
  set x0 [expr {$x0 + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}
