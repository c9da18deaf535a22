# deliberate test bug: every LVT and RVT cell of the routed database becomes its SLVT twin
set database build/motion_estimator/eco.odb
read_db $database

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped"

# a new file renamed over the old one, so that a linked original is never written
write_db $database.swapped
file rename -force $database.swapped $database
