# deliberate test bug: north_frame_sync of the placed database moves one M5 track east
set database build/motion_estimator/place.odb
read_db $database

set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm north_frame_sync] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitchX]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1
puts "move_pin_db: north_frame_sync moved by $pitch database units"

# a new file renamed over the old one, so that a linked original is never written
write_db $database.moved
file rename -force $database.moved $database
