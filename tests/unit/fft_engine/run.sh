#!/bin/sh
# usage: tests/unit/fft_engine/run.sh [1|2 ...], from the repository root
build=${BUILD:-build/unit/fft_engine}
sources="rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/twiddle_rom.sv
  rtl/complex_multiplier.sv rtl/octant_multiplier.sv rtl/fft_stage.sv rtl/clock_gate.sv rtl/fft_engine.sv
  tests/unit/fft_engine/ICGx1_ASAP7_75t_L.sv"
bench=tests/unit/fft_engine/fft_engine_tb.sv
lanes_list=${*:-"1 2"}
status=0

python3 rtl/gen/gen_twiddle_rom.py || exit 1
for lanes in $lanes_list; do
  work=$build/lanes$lanes
  mkdir -p $work
  python3 tests/unit/fft_engine/make_vectors.py --lanes $lanes --output $work/vectors $VECTOR_OPTIONS || exit 1
  if verilator --binary --timing -j 2 -Wno-fatal -GLANES=$lanes --top-module fft_engine_tb \
      --Mdir $work/verilator -o fft_engine_tb $sources $bench > $work/build.log 2>&1; then
    $work/verilator/fft_engine_tb +vectors=$work/vectors > $work/run.log 2>&1
    tail -n 25 $work/run.log
    if [ "$(tail -n 1 $work/run.log)" != PASS ] && ! grep -qx PASS $work/run.log; then
      status=1
    fi
    if grep -q "^FAIL" $work/run.log; then
      status=1
    fi
  else
    echo "fft_engine LANES $lanes: FAIL, see $work/build.log"
    status=1
  fi
done
exit $status
