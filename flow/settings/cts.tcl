# A BUFx6f leaf drives a cluster of 14 flops within 24 um. It has half the
# input capacitance and 45% of the area of the BUFx16f that drove 8.
set cts_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_leaf_buffer BUFx6f_ASAP7_75t_SL
set cts_gate_cell ICGx5_ASAP7_75t_SL
set cts_macro_buffer BUFx12f_ASAP7_75t_SL
set cts_cluster_size 14
set cts_cluster_diameter 24
set cts_options -dont_use_dummy_load
set cts_clock_layer M5
set cts_trunks {
  clk -4.320
  axil_clk 4.320
}

# skew padding: BUFx2 ahead of a leaf buffer, about 17 ps a step at SS
set cts_delay_buffer BUFx2_ASAP7_75t_SL
set cts_delay_step 17
set cts_skew_goal 35

# The margin covers the placement estimate's optimism against extraction at
# FF, 7.5 ps at the first percentile of the endpoints that repair acts on
# (runs/release_1_1.rst).
set hold_margin_ps 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
