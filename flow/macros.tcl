proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# rows 1 and 2 stand on the south band, rows 3 and 4 hang from the north band
set row_y(1) [snap_up [expr {$core_y0 + $band_south}] $macro_y_step]
set row_y(2) [snap_up [expr {$row_y(1) + $macro_height + $macro_gap}] $macro_y_step]
set row_y(4) [snap_down [expr {$core_y1 - $band_north - $macro_height}] $macro_y_step]
set row_y(3) [snap_down [expr {$row_y(4) - $macro_gap - $macro_height}] $macro_y_step]

# pins face the centre: the west column is mirrored, so its pins come east
set dbu [$block getDbUnitsPerMicron]
foreach {name row side} $macro_bands {
  set inst [find_macro $name]
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height_found [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {abs($height_found - $macro_height) > 1e-6} {
    error "macro $name is $height_found um tall"
  }
  switch $side {
    west {
      set x [snap_up $core_x0 $macro_x_step]
      set orient MY
    }
    east {
      set x [snap_down [expr {$core_x1 - $macro_width}] $macro_x_step]
      set orient R0
    }
    centre {
      set x [snap_down [expr {($core_x0 + $core_x1 - $macro_width) / 2}] $macro_x_step]
      set orient R0
    }
  }
  set y $row_y($row)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED

  # room for hold buffers at the pin face
  if {$orient eq "MY"} {
    set face_x0 [expr {$x + $macro_width + $macro_halo}]
  } else {
    set face_x0 [expr {$x - $macro_halo - $macro_pin_channel}]
  }
  set face_x1 [expr {$face_x0 + $macro_pin_channel}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($face_x0 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($face_x1 * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]]
  $blockage setSoft
  puts [format "macro %s: row %d %s at (%.3f, %.3f) %s" $name $row $side $x $y $orient]
}
