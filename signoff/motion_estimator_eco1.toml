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
