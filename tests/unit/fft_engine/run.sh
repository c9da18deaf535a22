#!/bin/sh
# usage: tests/unit/fft_engine/run.sh [1|2 ...], from the repository root
build=${BUILD:-build/unit/fft_engine}
sources="rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/twiddle_rom.sv
  rtl/complex_multiplier.sv rtl/octant_multiplier.sv rtl/fft_stage.sv rtl/clock_gate.sv
  rtl/fft_engine.sv sim/ICGx1_ASAP7_75t_L.sv"
bench=tests/unit/fft_engine/fft_engine_tb.sv
lanes_list=${*:-"1 2"}
status=0

# report one simulation run, $1 = its name, $2 = its log
judge() {
  if grep -qx PASS "$2" && ! grep -q "^FAIL" "$2"; then
    echo "$1: $(grep '^fft_engine LANES' "$2")"
    echo "$1: PASS"
  else
    grep -m 25 "MISS\|FAIL\|Error\|fft_engine LANES" "$2"
    echo "$1: FAIL"
    status=1
  fi
}

python3 rtl/gen/gen_twiddle_rom.py || exit 1
for lanes in $lanes_list; do
  work=$build/lanes$lanes
  mkdir -p $work
  python3 tests/unit/fft_engine/make_vectors.py --lanes $lanes --output $work/vectors $VECTOR_OPTIONS || exit 1

  if verilator --binary --timing -j 2 -Wno-fatal -GLANES=$lanes --top-module fft_engine_tb \
      --Mdir $work/verilator -o fft_engine_tb $sources $bench > $work/verilator_build.log 2>&1; then
    $work/verilator/fft_engine_tb +vectors=$work/vectors > $work/verilator.log 2>&1
    judge "verilator LANES $lanes" $work/verilator.log
  else
    echo "verilator LANES $lanes: FAIL, see $work/verilator_build.log"
    status=1
  fi

  # four-state, so that an undefined value reaching an output shows
  if iverilog -g2012 -P fft_engine_tb.LANES=$lanes -s fft_engine_tb -o $work/icarus.vvp \
      $sources $bench > $work/icarus_build.log 2>&1; then
    vvp -n $work/icarus.vvp +vectors=$work/vectors > $work/icarus.log 2>&1
    judge "icarus LANES $lanes" $work/icarus.log
  else
    echo "icarus LANES $lanes: FAIL, see $work/icarus_build.log"
    status=1
  fi
done
exit $status
