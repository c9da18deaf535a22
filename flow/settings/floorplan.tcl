# outline, fixed at the RTL freeze (die area at most 56,150 um2, height over width 2.98 to 3.02)
set die_width 136.800
set die_height 410.400
# the utilization and aspect that the outline was derived from, checked by make check
set utilization 0.52
set aspect 3.0
set row_height 0.270
set site_width 0.054
set core_inset_west 1.080
set core_inset_east 1.080
set core_inset_south 2.160
set core_inset_north 2.160
set die_step 0.360
set macro_x_step 0.108
set macro_y_step 2.160
set macro_halo 2.160
set macro_pin_channel 4.320
set macro_gap 4.320
set macro_height 84.000
set band_south 10.800
set band_north 10.800
set macro_bands {
  u_pyramid_0_bank_0 1 west
  u_pyramid_1_bank_0 1 east
  u_pyramid_0_bank_1 2 west
  u_pyramid_1_bank_1 2 east
  u_pyramid_0_bank_2 3 west
  u_pyramid_1_bank_2 3 east
  u_corner_turn_a 4 west
  u_reference_spectrum 4 centre
  u_corner_turn_b 4 east
}
set tap_distance 25

# pins
set pin_layer_west M4
set pin_layer_east M6
set pin_layer_column M5
set pin_pitch_west 0.384
set pin_pitch_east 0.384
set pin_pitch_column_min 0.480
set pin_depth 0.240
set clock_pins {reset_n scan_enable clk axil_clk test_mode}

# power grid
set pdn_rail_width 0.018
set pdn_straps {
  M5 0.120 0.072 5.400 0.300
  M6 0.288 0.096 5.400 0.513
  M7 0.544 0.544 10.800 2.000
}
set pdn_v6_cut_pitch {0.34 0.08}
set pdn_pin_layer M7
