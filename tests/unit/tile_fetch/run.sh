#!/bin/sh
# usage: tests/unit/tile_fetch/run.sh [1|2 ...], from the repository root
# ICG_MODEL names a behavioural model of the clock-gate cell ICGx1_ASAP7_75t_L.
build=build/rtl-fetch/unit
icg_model=${ICG_MODEL:-sim/ICGx1_ASAP7_75t_L.sv}
sources="rtl/clock_gate.sv rtl/carry_save_tree.sv rtl/window_rom.sv rtl/offset_rotator.sv rtl/hann_window.sv rtl/tile_fetch.sv
  rtl/pyramid_ram.sv sim/fakeram7_256x256.v $icg_model"
bench=tests/unit/tile_fetch/tile_fetch_tb.sv
lanes_list=${*:-"1 2"}
status=0

# report one simulation run, $1 = its name, $2 = its log
judge() {
  if grep -qx PASS "$2" && ! grep -q "^FAIL" "$2"; then
    echo "$1: $(grep '^LANES' "$2")"
    echo "$1: PASS"
  else
    cat "$2"
    echo "$1: FAIL"
    status=1
  fi
}

if [ ! -f "$icg_model" ]; then
  echo "tile_fetch: FAIL, no clock-gate model at $icg_model"
  exit 1
fi
python3 rtl/gen/gen_window_rom.py || exit 1
for lanes in $lanes_list; do
  work=$build/lanes$lanes
  mkdir -p $work
  python3 tests/unit/tile_fetch/make_cases.py --lanes $lanes --output $work/cases || exit 1

  # two-state, with undefined values drawn at random
  if verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
      -GLANES=$lanes --top-module tile_fetch_tb --Mdir $work/verilator -o tile_fetch_tb \
      $sources $bench > $work/verilator_build.log 2>&1; then
    $work/verilator/tile_fetch_tb +cases=$work/cases +verilator+seed+7 +verilator+rand+reset+2 > $work/verilator.log 2>&1
    judge "verilator LANES $lanes" $work/verilator.log
  else
    echo "verilator LANES $lanes: FAIL, see $work/verilator_build.log"
    status=1
  fi

  # four-state, so that a word captured in the wrong cycle arrives as X
  if iverilog -g2012 -P tile_fetch_tb.LANES=$lanes -s tile_fetch_tb -o $work/icarus.vvp \
      $sources $bench > $work/icarus_build.log 2>&1; then
    vvp -n $work/icarus.vvp +cases=$work/cases > $work/icarus.log 2>&1
    judge "icarus LANES $lanes" $work/icarus.log
  else
    echo "icarus LANES $lanes: FAIL, see $work/icarus_build.log"
    status=1
  fi
done
exit $status
