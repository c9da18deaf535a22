#!/bin/sh
# usage: tests/unit/vector_out/run.sh [seed ...], from the repository root
# The overfill run pushes one record into a full queue after reset and passes
# only if the queue's assertion reports it, once, after that push. Every run
# also pushes before the first reset, where no assertion may fire.
build=${BUILD:-build/unit/vector_out}
sources="rtl/vector_out.sv"
bench=tests/unit/vector_out/vector_out_tb.sv
message="record pushed into a full vector queue"
seeds=${*:-"1 2 3"}
status=0

# $1 = run name, $2 = log, $3 = 1 when the overfill is applied
judge() {
  failures=$(grep -c "$message" "$2")
  marker=$(grep -n "^overfill:" "$2" | cut -d: -f1)
  first=$(grep -n "$message" "$2" | head -n 1 | cut -d: -f1)
  if [ "$3" = 0 ] && [ "$failures" = 0 ] && grep -qx PASS "$2"; then
    echo "$1: $(grep '^traffic:' "$2")"
    echo "$1: PASS"
  elif [ "$3" = 1 ] && [ "$failures" = 1 ] && [ -n "$marker" ] && [ "$first" -gt "$marker" ] \
      && ! grep -q "^FAIL" "$2"; then
    echo "$1: $(grep "$message" "$2")"
    echo "$1: PASS, the assertion fired on the overfill"
  else
    grep -m 12 "FAIL\|Error\|ERROR\|^overfill:\|^before reset:" "$2"
    echo "$1: FAIL, see $2"
    status=1
  fi
}

mkdir -p $build

# two-state, with every flop and rst starting at random
if verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --top-module vector_out_tb \
    --Mdir $build/verilator -o vector_out_tb $sources $bench > $build/verilator_build.log 2>&1; then
  for seed in $seeds; do
    $build/verilator/vector_out_tb +verilator+seed+$seed +verilator+rand+reset+2 > $build/seed$seed.log 2>&1
    judge "verilator seed $seed" $build/seed$seed.log 0
    $build/verilator/vector_out_tb +verilator+seed+$seed +verilator+rand+reset+2 +overfill > $build/seed$seed.overfill.log 2>&1
    judge "verilator seed $seed overfill" $build/seed$seed.overfill.log 1
  done
else
  echo "verilator: FAIL, see $build/verilator_build.log"
  status=1
fi

# four-state, so that the queue count is unknown until reset
if iverilog -g2012 -s vector_out_tb -o $build/icarus.vvp $sources $bench > $build/icarus_build.log 2>&1; then
  vvp -n $build/icarus.vvp > $build/icarus.log 2>&1
  judge icarus $build/icarus.log 0
  vvp -n $build/icarus.vvp +overfill > $build/icarus.overfill.log 2>&1
  judge "icarus overfill" $build/icarus.overfill.log 1
else
  echo "icarus: FAIL, see $build/icarus_build.log"
  status=1
fi
exit $status
