source flow/setup.tcl

set picture_dir $build_dir/pictures
file mkdir $picture_dir

proc microns {dbu} {
  global dbu_per_micron
  return [format %.3f [expr {double($dbu) / $dbu_per_micron}]]
}

proc box_microns {box} {
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] ,]
}

# which databases, by checksum, for the captions
set source [open $picture_dir/source.txt w]
foreach stage {place cts} {
  set file [file normalize $build_dir/$stage.odb]
  set sum [lindex [exec sha256sum $file] 0]
  set time [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]
  puts $source "$stage $file $sum $time"
}
close $source

# placed database, in a database of its own
set place_db [odb::dbDatabase_create]
odb::read_db $place_db $build_dir/place.odb
set place_block [[$place_db getChip] getBlock]
set dbu_per_micron [$place_block getDefUnits]

# die, core, macros and pins
set outline [open $picture_dir/outline.csv w]
puts $outline "die,,,[box_microns [$place_block getDieArea]]"
puts $outline "core,,,[box_microns [$place_block getCoreArea]]"
foreach inst [$place_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $outline "macro,[$inst getName],[[$inst getMaster] getName],[box_microns [$inst getBBox]]"
  }
}
foreach bterm [$place_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $outline "pin,[$bterm getName],[[$box getTechLayer] getName],[box_microns $box]"
    }
  }
}
close $outline

# cell area and row area per bin of ten rows square
set bin [expr {round(2.7 * $dbu_per_micron)}]
set origin_x [[$place_block getCoreArea] xMin]
set origin_y [[$place_block getCoreArea] yMin]

proc spread {total x0 y0 x1 y1} {
  upvar $total sum
  global bin origin_x origin_y
  for {set i [expr {($x0 - $origin_x) / $bin}]} {$origin_x + $i * $bin < $x1} {incr i} {
    set dx [expr {min($x1, $origin_x + ($i + 1) * $bin) - max($x0, $origin_x + $i * $bin)}]
    for {set j [expr {($y0 - $origin_y) / $bin}]} {$origin_y + $j * $bin < $y1} {incr j} {
      set dy [expr {min($y1, $origin_y + ($j + 1) * $bin) - max($y0, $origin_y + $j * $bin)}]
      if {![info exists sum($i,$j)]} {
        set sum($i,$j) 0
      }
      set sum($i,$j) [expr {$sum($i,$j) + $dx * $dy}]
    }
  }
}

foreach row [$place_block getRows] {
  set box [$row getBBox]
  spread row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$place_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  spread cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set density [open $picture_dir/density.csv w]
puts $density "x0,y0,x1,y1,cell_area,row_area"
foreach key [lsort -dictionary [array names row_area]] {
  lassign [split $key ,] i j
  set x0 [expr {$origin_x + $i * $bin}]
  set y0 [expr {$origin_y + $j * $bin}]
  set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0}]
  set square [expr {double($dbu_per_micron) ** 2}]
  puts $density [format "%s,%s,%s,%s,%.4f,%.4f" [microns $x0] [microns $y0] \
    [microns [expr {$x0 + $bin}]] [microns [expr {$y0 + $bin}]] [expr {$cells / $square}] [expr {$row_area($key) / $square}]]
}
close $density
odb::dbDatabase_destroy $place_db

# global route of the clock-tree database, as the route stage runs it
read_timing $vts
read_db $build_dir/cts.odb
set_parasitic_estimates
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
utl::teeStringBegin
global_route -congestion_iterations 50 -verbose
set log [utl::teeStringEnd]

# the router's own overflow table
set table [regexp -inline {Final congestion report:\n.*?\nTotal[^\n]*\n} $log]
if {$table eq ""} {
  error "global_route printed no final congestion report"
}
set report [open $picture_dir/congestion_report.txt w]
puts -nonewline $report [lindex $table 0]
close $report

# usage and capacity per gcell and layer, where usage counts blocked and derated tracks
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set edges_x [concat [$grid getGridX] [$die xMax]]
set edges_y [concat [$grid getGridY] [$die yMax]]
set congestion [open $picture_dir/congestion.csv w]
puts $congestion "grid_x,[join [lmap edge $edges_x {microns $edge}] ,]"
puts $congestion "grid_y,[join [lmap edge $edges_y {microns $edge}] ,]"
set columns [expr {[llength $edges_x] - 1}]
set rows [expr {[llength $edges_y] - 1}]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  set name [$layer getName]
  for {set j 0} {$j < $rows} {incr j} {
    set cells {}
    for {set i 0} {$i < $columns} {incr i} {
      lappend cells [format %g/%g [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]]
    }
    puts $congestion "$name,$j,[join $cells ,]"
  }
}
close $congestion
puts "congestion_maps: $picture_dir"
