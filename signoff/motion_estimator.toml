include = "signoff/motion_estimator.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/motion_estimator/synth.v"
odb = "build/motion_estimator/eco.odb"
gds = "build/motion_estimator/eco.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_enable = 0, "SDFH*/SE" = 0 }
ports = ["south_scan_in*", "north_scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties their outputs low; the scan flops take their enable from the registered scan_enable, whose start state is free, so their enable pins are held at 0"

[[crossing]]
scheme = "reset"
from = ["reset_n", "south_axil_reset_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each into its own three-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["reset_n", "south_axil_reset_n"]
modes = ["shift"]
reason = "test mode passes both resets from their pins to the logic, past the synchronizers, and the tester holds them through shift"

[[fault]]
name = "slvt_everywhere"
build = "openroad -no_init -exit tests/faults/slvt_swap.tcl"
command = "python3 scripts/slvt_share.py build/motion_estimator/eco.odb"
says = "standard cells SLVT (100.0%), limit 35%"
release = true
needs = ["build/motion_estimator/eco.odb"]

[[fault]]
name = "north_pin_moved_in_lef"
build = "python3 tests/faults/move_pin.py lef build/motion_estimator/views/motion_estimator.lef north_frame_sync 0.048"
command = "python3 scripts/pin_match.py lef build/motion_estimator/views/motion_estimator.lef"
says = "pin_match lef: FAIL, 118 pairs, largest x offset 48 nm, 1 misses"
release = true

[[fault]]
name = "north_pin_moved_in_gds"
build = "$PYTHON_EXE tests/faults/move_pin.py gds build/motion_estimator/eco.gds north_frame_sync 0.048"
command = "$PYTHON_EXE scripts/pin_match.py gds build/motion_estimator/eco.gds --layer-map build/motion_estimator/klayout.lyt"
says = "pin_match gds: FAIL, 118 pairs, largest x offset 48 nm, 1 misses"
release = true
needs = ["build/motion_estimator/eco.gds"]

[[fault]]
name = "resistive_clock_root"
build = "python3 tests/faults/spef_resistance.py build/motion_estimator/eco.spef clk 30000"
command = "scripts/clock_tree.tcl build/motion_estimator/eco.odb slow constraints/func.sdc build/motion_estimator/eco.spef"
says = "clock_tree slow: FAIL"
release = true
needs = ["build/motion_estimator/eco.odb", "build/motion_estimator/eco.spef"]

[[fault]]
name = "unreset_write_hold"
patch = "tests/faults/unreset_write_hold.patch"
command = "python3 scripts/xcheck_reset.py"
says = "xcheck_reset: FAIL, 1 of 19 control outputs unknown"

# the bench's north neighbour counts from its first reset, so a request that
# the slice makes on its own after that reset must still fail the case
[[fault]]
name = "north_request_without_south"
patch = "tests/faults/north_request_without_south.patch"
fails = "bench:run/test=reset_clk"

# netlist revision 0x01 counted one damaged frame for a beat that damages two
[[fault]]
name = "single_count_per_beat"
patch = "tests/faults/single_count_per_beat.patch"
fails = "bench:run/test=double_damage,threshold_edge"

# netlist revision 0x01 kept busy until the last record's transfer
[[fault]]
name = "busy_until_transfer"
patch = "tests/faults/busy_until_transfer.patch"
fails = "bench:run/test=faint,busy_stall"

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/motion_estimator/eco.v"
command = "python3 scripts/scan_shift.py build/motion_estimator/eco.v"
says = "scan_shift: FAIL, 7 of 8 chains shift in exactly their length"
release = true
needs = ["build/motion_estimator/eco.v"]

[[fault]]
name = "gate_after_output_flop"
build = "python3 tests/faults/gate_after_output_flop.py build/motion_estimator/eco.v south_axil_awready south_axil_reset_n"
command = "python3 scripts/output_registers.py build/motion_estimator/eco.v"
says = "output_registers: FAIL, 152 of 153 output bits from a flop"
release = true
needs = ["build/motion_estimator/eco.v"]

[[fault]]
name = "resistive_frame_sync_seam"
build = "python3 tests/faults/spef_resistance.py build/motion_estimator/eco.spef north_frame_sync 1000000"
command = "scripts/abutted_timing.tcl build/motion_estimator/eco.v slow build/motion_estimator/eco.spef func"
says = "abutted_timing func slow: FAIL"
release = true
needs = ["build/motion_estimator/eco.v", "build/motion_estimator/eco.spef"]

# make keeps the placed database as it is, so that no stage is redone in the copy
[[fault]]
name = "north_pin_moved_in_placement"
build = "openroad -no_init -exit tests/faults/move_pin_db.tcl"
command = "make check THREADS=4 -o build/motion_estimator/place.odb"
says = "check: 1 misses"
needs = ["build/motion_estimator/place.odb"]

[[fault]]
name = "slow_setup_arc"
build = "python3 tests/faults/shift_arc.py build/motion_estimator/views/motion_estimator_SS.lib pyr_tlast setup_rising rise_constraint 50"
command = "scripts/liberty_arcs.tcl build/motion_estimator/views/motion_estimator.v build/motion_estimator/views/motion_estimator.spef constraints/func.sdc build/motion_estimator/views/motion_estimator_SS.lib build/motion_estimator/views/motion_estimator_TT.lib build/motion_estimator/views/motion_estimator_FF.lib"
says = "liberty_arcs: FAIL, worst"
release = true
needs = ["build/motion_estimator/views/motion_estimator.v", "build/motion_estimator/views/motion_estimator.spef"]
[[rebuilt]]
committed = "views/*.lef"
built = "build/motion_estimator/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/motion_estimator/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/motion_estimator/views/*.sdc"

[[fault]]
name = "late_early_clock_to_output"
build = "python3 tests/faults/shift_arc.py build/motion_estimator/views/motion_estimator_SS_early.lib south_axil_awready rising_edge cell_fall 10"
command = "scripts/liberty_arcs.tcl build/motion_estimator/views/motion_estimator.v build/motion_estimator/views/motion_estimator.spef constraints/func.sdc build/motion_estimator/views/motion_estimator_SS.lib build/motion_estimator/views/motion_estimator_TT.lib build/motion_estimator/views/motion_estimator_FF.lib"
says = "liberty_arcs: FAIL, worst SS"
release = true
needs = ["build/motion_estimator/views/motion_estimator.v", "build/motion_estimator/views/motion_estimator.spef"]
