set synth_period_ps 909
set synth_vts {L}
set synth_keep_modules {
  pyramid_writer tile_fetch offset_rotator hann_window fft_engine corner_turn
  cross_power rsqrt_table peak_finder subpixel_divide tile_sequencer vector_out
  column_slice control_regs
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
