#!/bin/sh
# usage: tests/unit/cross_power/run.sh, from the repository root
build=${BUILD:-build/unit/cross_power}
sources="rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/leading_one.sv
  rtl/rsqrt_constant_rom.sv rtl/rsqrt_linear_rom.sv rtl/rsqrt_quadratic_rom.sv rtl/rsqrt_table.sv
  rtl/clock_gate.sv rtl/cross_power.sv tests/unit/fft_engine/ICGx1_ASAP7_75t_L.sv"
bench=tests/unit/cross_power/cross_power_tb.sv
status=0

python3 rtl/gen/gen_rsqrt_table.py || exit 1
mkdir -p $build
python3 tests/unit/cross_power/make_vectors.py --output $build/vectors $VECTOR_OPTIONS || exit 1
if verilator --binary --timing -j 2 -Wno-fatal --top-module cross_power_tb \
    --Mdir $build/verilator -o cross_power_tb $sources $bench > $build/build.log 2>&1; then
  $build/verilator/cross_power_tb +vectors=$build/vectors > $build/run.log 2>&1
  tail -n 25 $build/run.log
  if ! grep -qx PASS $build/run.log || grep -q "^FAIL" $build/run.log; then
    status=1
  fi
else
  echo "cross_power: FAIL, see $build/build.log"
  status=1
fi
exit $status
