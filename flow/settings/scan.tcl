set scan_cell SDFHx1_ASAP7_75t_L
set scan_chains_clk 7
set scan_chains_axil 1
set scan_band 10.0
