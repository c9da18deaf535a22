# Probe, not part of the flow: the detailed router's own DRC (drt::check_drc)
# on a saved database, in a fresh OpenROAD session. Used for the sixth routed
# run's record (runs/sixth_route.rst).
#   DB=build/motion_estimator/eco.odb OUT=probe_eco.rpt openroad -no_init -exit -threads 7 runs/probes/router_check.tcl
# BOX (optional): "x1 y1 x2 y2" in um limits the check to one box.
# NO_NDR=1 (optional): take the non-default rule off every net before the check.
# The whole die needs about 40 GB: run it with no router beside it.
read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(NO_NDR)] && $::env(NO_NDR)} {
  set n 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr n
      $net setNonDefaultRule NULL
    }
  }
  puts "router_check: non-default rule taken off $n nets"
}
if {[info exists ::env(BOX)]} {
  set u [$block getDbUnitsPerMicron]
  set box {}
  foreach c $::env(BOX) {
    lappend box [expr {int(round($c * $u))}]
  }
  drt::check_drc -box $box -output_file $::env(OUT)
} else {
  drt::check_drc -output_file $::env(OUT)
}
set file [open $::env(OUT)]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router_check: $count markers in $::env(OUT)"
