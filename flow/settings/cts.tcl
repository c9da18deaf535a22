set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_clock_layer M5
set hold_margin_ps 10
set cts_trunks {
  clk -4.320
  axil_clk 4.320
}
