{
  "top": "motion_estimator",
  "files": [
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/column_slice.sv",
    "rtl/complex_multiplier.sv",
    "rtl/control_regs.sv",
    "rtl/corner_turn.sv",
    "rtl/cross_power.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_stage.sv",
    "rtl/hann_window.sv",
    "rtl/leading_one.sv",
    "rtl/octant_multiplier.sv",
    "rtl/offset_rotator.sv",
    "rtl/peak_finder.sv",
    "rtl/pyramid_ram.sv",
    "rtl/pyramid_writer.sv",
    "rtl/reset_sync.sv",
    "rtl/rsqrt_constant_rom.sv",
    "rtl/rsqrt_linear_rom.sv",
    "rtl/rsqrt_quadratic_rom.sv",
    "rtl/rsqrt_table.sv",
    "rtl/spectrum_ram.sv",
    "rtl/subpixel_divide.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_sequencer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/vector_out.sv",
    "rtl/window_rom.sv",
    "rtl/motion_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "south_axil_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "motion_estimator_tb",
    "files": [
      "tb/north_neighbour.sv",
      "tb/motion_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pan",
      "+test=straddle",
      "+test=flat",
      "+test=faint,busy_stall",
      "+test=double_damage,threshold_edge",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_axil",
      "+test=column_bus",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
