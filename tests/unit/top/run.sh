#!/bin/sh
# usage: tests/unit/top/run.sh [case ...], from the repository root; LANES=2 for two lanes
# ICG_MODEL names a behavioural model of the clock-gate cell ICGx1_ASAP7_75t_L.
lanes=${LANES:-1}
build=${BUILD:-build/rtl-core/top}/lanes$lanes
icg_model=${ICG_MODEL:-sim/ICGx1_ASAP7_75t_L.sv}
cases=${*:-"pan straddle flat workload malformed"}
# every file in rtl/, so the list follows the units
sources="$(ls rtl/*.sv) sim/fakeram7_256x256.v sim/fakeram_256x128.v $icg_model"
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
