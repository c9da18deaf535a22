set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.3
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
