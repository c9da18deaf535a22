#!/bin/sh
# usage: tests/unit/top/run.sh [case ...], from the repository root; LANES=2 for two lanes
# ICG_MODEL names a behavioural model of the clock-gate cell ICGx1_ASAP7_75t_L.
lanes=${LANES:-1}
build=${BUILD:-build/rtl-core/top}/lanes$lanes
icg_model=${ICG_MODEL:-tests/unit/fft_engine/ICGx1_ASAP7_75t_L.sv}
cases=${*:-"pan straddle flat workload malformed"}
sources="rtl/clock_gate.sv rtl/reset_sync.sv rtl/pyramid_ram.sv rtl/spectrum_ram.sv
  sim/fakeram7_256x256.v sim/fakeram_256x128.v $icg_model
  rtl/column_slice.sv rtl/control_regs.sv rtl/pyramid_writer.sv
  rtl/window_rom.sv rtl/offset_rotator.sv rtl/hann_window.sv rtl/tile_fetch.sv
  rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/twiddle_rom.sv
  rtl/complex_multiplier.sv rtl/fft_stage.sv rtl/fft_engine.sv
  rtl/leading_one.sv rtl/rsqrt_constant_rom.sv rtl/rsqrt_linear_rom.sv rtl/rsqrt_quadratic_rom.sv
  rtl/rsqrt_table.sv ${CROSS_POWER:-rtl/cross_power.sv}
  rtl/corner_turn.sv rtl/subpixel_divide.sv rtl/peak_finder.sv rtl/tile_sequencer.sv
  rtl/vector_out.sv rtl/motion_estimator.sv"
status=0

mkdir -p $build
if ! verilator --binary --timing -j 3 -Wno-fatal --x-assign unique --x-initial unique \
    -GLANES=$lanes --top-module top_tb --Mdir $build/verilator -o top_tb \
    $sources tests/unit/top/top_tb.sv > $build/build.log 2>&1; then
  tail -n 30 $build/build.log
  echo "top LANES $lanes: FAIL, see $build/build.log"
  exit 1
fi
for name in $cases; do
  $build/verilator/top_tb +case=tests/cases/$name $RUN_OPTIONS +verilator+seed+5 +verilator+rand+reset+2 \
    > $build/$name.log 2>&1
  if grep -qx PASS $build/$name.log && ! grep -q "FAIL\|Error\|Assertion" $build/$name.log; then
    grep "cycles" $build/$name.log
    echo "$name LANES $lanes: PASS"
  else
    grep -m 12 "FAIL\|Error\|Assertion\|cycles" $build/$name.log
    echo "$name LANES $lanes: FAIL"
    status=1
  fi
done
exit $status
