#!/bin/sh
# usage: tests/unit/pyramid_writer/run.sh [seed ...], from the repository root
# ICG_MODEL names a behavioural model of ICGx1_ASAP7_75t_L, because the kit's
# cell model relies on specify-block delays that Verilator ignores.
build=build/rtl-bus/unit/pyramid_writer
icg_model=${ICG_MODEL:-sim/ICGx1_ASAP7_75t_L.sv}
sources="rtl/reset_sync.sv rtl/clock_gate.sv rtl/pyramid_writer.sv $icg_model"
bench=tests/unit/pyramid_writer/pyramid_writer_tb.sv
seeds=${*:-"1 2"}
status=0

if [ ! -f "$icg_model" ]; then
  echo "pyramid_writer: FAIL, no clock-gate model at $icg_model"
  exit 1
fi

mkdir -p $build
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module pyramid_writer_tb \
    --Mdir $build/verilator -o pyramid_writer_tb $sources $bench > $build/build.log 2>&1; then
  echo "pyramid_writer: FAIL, see $build/build.log"
  exit 1
fi

for seed in $seeds; do
  log=$build/seed$seed.log
  $build/verilator/pyramid_writer_tb +seed=$seed > $log 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -qx PASS $log; then
    echo "pyramid_writer seed $seed: $(grep 'beats,' $log)"
    echo "pyramid_writer seed $seed: PASS"
  else
    grep -E "FAIL|Error|error" $log | head -30
    echo "pyramid_writer seed $seed: FAIL, see $log"
    status=1
  fi
done
exit $status
