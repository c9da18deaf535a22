set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.3
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
# The ECO round repairs hold on extracted wires to this margin: flat timing of
# abutted instances reads hold inside a block 4 to 6 ps worse than alone.
set eco_hold_margin_ps 6
