# make views (flow/views_sdc.tcl): constraints/shift.sdc for the routed macro, with the port budgets' reference registers written out

# units: ps and fF, as in the cell libraries

# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# axil_clk
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# between the clocks
# The two clock pins may differ by up to 20 ps at the macro boundary (integration
# notes, clock pins), so paths between the clocks carry that skew on top.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 30 -from [get_clocks axil_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# test control
# Shift mode holds scan and test on. Both pins are registered once, and a
# constant does not pass a flop, so the registers' outputs are held as well.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins -of_objects [get_nets scan_enable_q] -filter "direction == output"]
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode_q] -filter "direction == output"]

# ports by interface
set stream_inputs [get_ports {pyr_tdata* pyr_tvalid pyr_tuser pyr_tlast}]
set stream_outputs [get_ports pyr_tready]
set vector_inputs [get_ports vec_tready]
set vector_outputs [get_ports {vec_tdata* vec_tvalid vec_tlast}]
set column_inputs [get_ports -filter "direction == input" {south_axil_a* south_axil_w* south_axil_bready south_axil_rready south_frame_sync south_strap* north_axil_*}]
set column_outputs [get_ports -filter "direction == output" {south_axil_* north_axil_* north_frame_sync north_strap*}]
set clk_scan_inputs [get_ports {south_scan_in[0] south_scan_in[1] south_scan_in[2] south_scan_in[3] south_scan_in[4] south_scan_in[5] south_scan_in[6]}]
set clk_scan_outputs [get_ports {north_scan_out[0] north_scan_out[1] north_scan_out[2] north_scan_out[3] north_scan_out[4] north_scan_out[5] north_scan_out[6]}]
set axil_scan_inputs [get_ports {south_scan_in[7]}]
set axil_scan_outputs [get_ports {north_scan_out[7]}]

# drivers and loads, ahead of the budgets that time them
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axil_clk reset_n scan_enable test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports south_axil_reset_n]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $vector_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $column_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports south_scan_in*]
set_load 10 $stream_outputs
set_load 10 $vector_outputs
set_load 4 $column_outputs
set_load 4 [get_ports north_scan_out*]

# resets
# Test mode takes both resets straight from their pins past the synchronizers, so
# scan capture controls them. They stay asynchronous, bounded to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reset_n]
set_false_path -hold -from [get_ports reset_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports south_axil_reset_n]
set_false_path -hold -from [get_ports south_axil_reset_n]

# port budgets
# the register nearest the mean arrival of clk (SS 289.5 ps, TT 230.0 ps, FF 200.5 ps)
set clk_arrival {-clock clk -reference_pin {u_tile_fetch/u_hann_window/flags_q[10]$_SDFF_PP0_/CLK}}
# the register nearest the mean arrival of axil_clk (SS 196.3 ps, TT 163.1 ps, FF 146.6 ps)
set axil_arrival {-clock axil_clk -reference_pin {u_column_slice/south_rdata_q[4]$_DFFE_PP_/CLK}}

# pyramid stream, west
set_input_delay {*}$clk_arrival -max 640 $stream_inputs
set_input_delay {*}$clk_arrival -min 0 $stream_inputs
set_output_delay {*}$clk_arrival -max 640 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs

# vectors, east
set_input_delay {*}$clk_arrival -max 640 $vector_inputs
set_input_delay {*}$clk_arrival -min 0 $vector_inputs
set_output_delay {*}$clk_arrival -max 640 $vector_outputs
set_output_delay {*}$clk_arrival -min 0 $vector_outputs

# column bus, south and north
set_input_delay {*}$axil_arrival -max 640 $column_inputs
set_input_delay {*}$axil_arrival -min 0 $column_inputs
set_output_delay {*}$axil_arrival -max 640 $column_outputs
set_output_delay {*}$axil_arrival -min 0 $column_outputs

# scan chains 0 to 6, on clk
set_input_delay {*}$clk_arrival -max 640 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 640 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs

# scan chain 7, on axil_clk
set_input_delay {*}$axil_arrival -max 640 $axil_scan_inputs
set_input_delay {*}$axil_arrival -min 0 $axil_scan_inputs
set_output_delay {*}$axil_arrival -max 640 $axil_scan_outputs
set_output_delay {*}$axil_arrival -min 0 $axil_scan_outputs
