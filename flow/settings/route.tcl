set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.3
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
# The ECO round repairs hold on extracted wires to this margin. Flat timing of
# abutted instances reads hold inside a block 4 to 6 ps worse than alone, and
# routing the changed nets again took up to 2.7 ps from endpoints below 20 ps
# in release 1.0's ECO stage, so 7 ps leaves at least 4 ps at sign-off.
set eco_hold_margin_ps 7
