source flow/setup.tcl
source flow/reports.tcl

open_stage cts
set ::clock_tree_built 1
read_mode func
set_dont_use [get_lib_cells [lmap pattern $place_dont_use {string cat */ $pattern}]]
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# repair on global-route parasitics, then route the changed nets again. The
# constraints are read again once the wires are estimated: the port budgets'
# reference pin is the register at the mean clock arrival, and chosen before
# that it missed the mean by enough to hide two port hold misses of -14.4 ps
# (third routed run).
estimate_parasitics -global_routing
read_mode func
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold $hold_margin_ps
size_scan_in_hold_cells $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas
global_connect

save_stage route
estimate_parasitics -global_routing
read_mode func
report_stage route
