set cts_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_gate_cell ICGx5_ASAP7_75t_SL
set cts_macro_buffer BUFx16f_ASAP7_75t_SL
set cts_cluster_size 8
set cts_cluster_diameter 20
set cts_clock_layer M5
set hold_margin_ps 10
set cts_trunks {
  clk -4.320
  axil_clk 4.320
}
set cts_delay_buffer BUFx16f_ASAP7_75t_SL
set cts_delay_step 18
set cts_skew_goal 35
