proc cell_census {} {
  set cells 0
  set slvt 0
  set scan 0
  set gates 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDFH* $name]} { incr scan }
    if {[string match ICG* $name]} { incr gates }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return [list $cells $slvt $scan $gates $area]
}

proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  file mkdir [file dirname $file]
  lassign [cell_census] cells slvt scan gates area
  set core [[[ord::get_db_block] getCoreArea] dx]
  utl::teeFileBegin $file
  puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%, %d scan flops, %d clock gates" \
    $stage $cells $area [expr {100.0 * $slvt / max(1, $cells)}] $scan $gates]
  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach clock {clk axil_clk} {
    puts "worst setup paths to $clock at the slow corner"
    report_checks -path_delay max -scenes slow -to [all_registers -clock $clock] -group_path_count 5 \
      -format end -digits 1
  }
  puts "worst hold paths at the fast corner"
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew cap fanout} -digits 1
  if {[info exists ::clock_tree_built]} {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}
