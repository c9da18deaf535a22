#!/bin/sh
# usage: tests/unit/cross_power/run.sh, from the repository root
build=${BUILD:-build/unit/cross_power}
sources="rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/leading_one.sv
  rtl/rsqrt_constant_rom.sv rtl/rsqrt_linear_rom.sv rtl/rsqrt_quadratic_rom.sv rtl/rsqrt_table.sv
  rtl/clock_gate.sv rtl/cross_power.sv sim/ICGx1_ASAP7_75t_L.sv"
bench=tests/unit/cross_power/cross_power_tb.sv
status=0

# report one simulation run, $1 = its name, $2 = its log
judge() {
  if grep -qx PASS "$2" && ! grep -q "^FAIL" "$2"; then
    echo "$1: $(grep '^cross_power:' "$2")"
    echo "$1: PASS"
  else
    grep -m 25 "MISS\|FAIL\|Error\|cross_power:" "$2"
    echo "$1: FAIL"
    status=1
  fi
}

python3 rtl/gen/gen_rsqrt_table.py || exit 1
mkdir -p $build
python3 tests/unit/cross_power/make_vectors.py --output $build/vectors $VECTOR_OPTIONS || exit 1

if verilator --binary --timing -j 2 -Wno-fatal --top-module cross_power_tb \
    --Mdir $build/verilator -o cross_power_tb $sources $bench > $build/verilator_build.log 2>&1; then
  $build/verilator/cross_power_tb +vectors=$build/vectors > $build/verilator.log 2>&1
  judge verilator $build/verilator.log
else
  echo "verilator: FAIL, see $build/verilator_build.log"
  status=1
fi

# four-state, so that an undefined value reaching an output shows
if iverilog -g2012 -s cross_power_tb -o $build/icarus.vvp $sources $bench > $build/icarus_build.log 2>&1; then
  vvp -n $build/icarus.vvp +vectors=$build/vectors > $build/icarus.log 2>&1
  judge icarus $build/icarus.log
else
  echo "icarus: FAIL, see $build/icarus_build.log"
  status=1
fi
exit $status
