source flow/setup.tcl
source flow/scan_swap.tcl
source flow/scan_stitch.tcl
source flow/reports.tcl

open_stage floorplan
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]

global_placement -timing_driven -density $place_density
stitch_scan_chains

estimate_parasitics -placement
buffer_ports -inputs -outputs
release_test_control
repair_design
read_mode func
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

check_supplies
check_constrained
save_stage place
report_stage place
