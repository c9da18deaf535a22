include = "signoff/motion_estimator_eco1.limits.toml"
name = "motion_estimator_eco1"
design = "build/motion_estimator_eco1/source/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/motion_estimator_eco1/synth.v"
odb = "build/motion_estimator_eco1/eco.odb"
gds = "build/motion_estimator_eco1/eco.gds"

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

# the ECO starts from release 1.2's signed-off database and keeps its layout
[frozen]
start = "build/motion_estimator/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO goals, set before its first run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 131

# worst slack within 2 ps of release 1.2's
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.035726
max = 0.039726

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.096939
max = 0.100939

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.129892
max = 0.133892

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.02733
max = 0.03133

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.012921
max = 0.016921

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004554
max = 0.008554

# power and drop within 1%, clock arrivals and skew within 1 ps of release 1.2's
[[goal]]
figure = "power_mw"
min = 94.7072
max = 96.6205

[[goal]]
figure = "ir_drop_pct"
min = 0.825094
max = 0.841763

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.271685
max = 0.273685

[[goal]]
figure = "clock_arrival_axil_clk_func_SS_ns"
min = 0.199778
max = 0.201778

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.185904
max = 0.187904

[[goal]]
figure = "clock_arrival_axil_clk_func_FF_ns"
min = 0.145947
max = 0.147947

[[goal]]
figure = "clock_skew_ns"
min = 0.043136
max = 0.045136

# release 1.2's control_regs in the patched copy
[[fault]]
name = "release_control_regs"
patch = "tests/faults/eco1_release_control_regs.patch"
fails = "bench"

[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/motion_estimator_eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/motion_estimator_eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/motion_estimator_eco1/views/*.sdc"
