# motion_estimator

`motion_estimator` is a pyramid phase-correlation motion estimator for a camera
SoC, hardened as one arrayable ASAP7 macro with a 909 ps core clock (1.1 GHz at
the slow corner). Each frame arrives as an 8-bit luma pyramid (128x128, 64x64
and 32x32) on a 64-bit AXI4-Stream from the west. The macro compares it with
the previous frame in 59 overlapping 32x32 tiles, coarse to fine, with windowed
2-D FFTs, a unit-magnitude cross-power spectrum and a sub-pixel peak fit, and
sends one 32-bit vector record per tile east. Four identical instances abut
north to south and share an AXI4-Lite column bus that runs through a register
slice in each. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and what the
chip must provide in [doc/integration.rst](doc/integration.rst).

<img src="doc/images/layout.png" alt="routed macro" width="120">

The picture shows M2 to M7 of the routed macro and the outlines of its nine
SRAMs (136.8 um by 410.4 um, north up), drawn by `flow/layout_picture.py`
(`make pictures`) from the GDS of the sixth routed run.

**Signed off.** One `make signoff THREADS=7` from a clean checkout of commit
fc64e59, with an empty build folder, rebuilt synthesis to GDS, the ECO stage
and the views, and ended in **SIGNOFF PASS** (30 passed; not applicable:
lock, frozen, antenna, levels) with every own script passing; `make` exited 0
(sixth routed run, [runs/sixth_route.rst](runs/sixth_route.rst)). On the same
build, `signoff run --record` ended in SIGNOFF PASS and left
[runs/signoff.csv](runs/signoff.csv) unchanged, and `signoff run --release`
ended in **SIGNOFF PASS** (31 passed, all ten faults caught): release 1.0 is
declared at fc64e59 (below).
That build's ECO stage ended at 155 router markers instead of 0, though
sign-off's routing, DRC and LVS checks passed. Commit 5124344 fixed the cause
(below, Release 1.0); the seventh routed run, the same build carried on at
5124344 from the ECO stage, ended at 0 router markers, and its `make signoff`
and `--release` ended in SIGNOFF PASS too
([runs/seventh_route.rst](runs/seventh_route.rst)).

## Targets and results

Every figure below is from the sixth routed run
([runs/sixth_route.rst](runs/sixth_route.rst)): one `make signoff THREADS=7`
from a clean checkout of commit fc64e59. "sign-off" is
`signoff run signoff/motion_estimator.toml` in that `make signoff`; "record"
is the `signoff run --record` on the same build, which wrote
[runs/signoff.csv](runs/signoff.csv). The fifth routed run
([runs/fifth_route.rst](runs/fifth_route.rst)) built the same flow inputs and
gave the same figures. Earlier runs are listed in [runs/index.rst](runs/index.rst).

| target | limit | measured | where |
|---|---|---|---|
| router markers after the ECO stage | 0 | 0 in the seventh routed run (one routing attempt); 155 in the sixth, the release 1.0 build, whose sign-off routing, DRC and LVS checks passed | ECO log (runs/seventh_route.rst, runs/sixth_route.rst) |
| core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 909 ps, slack at least 0 | +25.4 ps | sign-off |
| hold at SS and FF | slack at least 0 | +4.0 ps at FF, +13.5 ps at SS | sign-off |
| AXI4-Lite clock, synchronous | 1,818 ps | met, worst +439.8 ps at SS | sign-off, runs/sixth_route.rst |
| scan shift, both clocks | 5,000 ps | setup +3,855.5 ps at SS; hold +4.0 ps at FF | sign-off |
| longest tile | at most 6,500 cycles | 6,352 | bench, test=workload (sign-off) |
| frame (59 tiles) | at most 384,000 cycles (349 us) | 370,019 | bench, test=workload (sign-off) |
| child path, tile 0 to tile 1 | at most 21 cycles | 18, asserted in the RTL | bench, test=straddle |
| cells (LANES = 1) | about 50,000 (estimate) | 52,649 synthesized, 58,065 placed after the ECO | sign-off |
| SLVT share | at most 35% of cells | 2.2% (1,276 of 58,065) | scripts/slvt_share.py |
| utilization at RTL freeze | 52% | 51.9% at the floorplan, 53.8% after routing | floorplan; sign-off |
| outline | 3:1, long edges west and east | die 136.8 um x 410.4 um (56,142.7 um2, aspect 3.00), core 134.622 um x 406.080 um | sign-off |
| clock insertion delay | at most 350 ps | clk 344.3 ps, axil_clk 251.9 ps at SS; 244.1 and 185.6 ps at FF | scripts/clock_tree.tcl |
| clock skew | within 80 ps | clk 68.6 ps, axil_clk 45.4 ps at SS; 49.6 and 37.1 ps at FF | scripts/clock_tree.tcl |
| clock slew at TT | at most 60 ps | 20.5 ps, 0 of 7,034 pins over | sign-off |
| port-register skew, signal slew | sign-off limits | port skew 28.7 ps; no slew, capacitance or fanout miss | sign-off |
| routing layers | signals M1 to M7, M8 and M9 free | M2 to M7, supply pins on M7 | sign-off |
| static IR drop | at most 3% per rail | VDD 1.28% (8.9 mV), VSS 1.16% (8.1 mV), fed at the M7 pins, 103.2 mW | sign-off |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 118 of 588 windows) | sign-off |
| equivalence, RTL against layout | proved | equiv 6 of 6, rtl 7 of 7 | sign-off |
| gate-level simulation | every run on both netlists | 24 of 24 | sign-off |
| north and south pin match | to the nanometre | 118 pairs, 0 nm, on the LEF and on the GDS | scripts/pin_match.py |
| scan shift through every chain | every chain | 8 of 8 chains (7 x 965 and 271 flops) | scripts/scan_shift.py |
| flat timing of two abutted instances | slack at least 0 | func hold 94.9 ps at FF, shift hold 76.6 ps at FF, setup over 1,119 ps | scripts/abutted_timing.tcl |
| control outputs known after reset | none unknown | 0 of 19 | scripts/xcheck_reset.py |
| Liberty arcs against extracted timing | within 5 ps | SS 2.1, TT 1.9, FF 1.9 ps worst, late and early views | scripts/liberty_arcs.tcl |
| bench on RTL | every run passes | 16 of 16 | sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off (runs/mutants.rst) |

RTL freeze is declared at commit 2f80ccc: the RTL has not changed since, and
the outline above was set from 52% utilization of that RTL's synthesis.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the design off), Yosys
with read_slang, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and Python 3 with NumPy.

The test command is `bash .ci/run`. It runs
`signoff run signoff/motion_estimator.toml --only lock,design,bench,coverage,mutants`
beside `make place`, then `signoff run --early` on the placed design and
`make check`, in about 11 minutes (11 min 19 s for commit fc64e59, from a clean clone with an empty HOME, beside the sixth routed run's synthesis and placement).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `eco` | the flow by stage; each stage saves a database under `build/motion_estimator/` and is redone when the content of its inputs changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make count` | cells per unit at LANES = 1 and 2 |
| `make picture` | the layout picture above, from the GDS |
| `make pictures RUN=NAME` | the README picture, the layout by unit and the DR-8 density and congestion maps of one build |
| `make committed-views` | `make views`, then copies the LEF, Liberty and SDC views into `views/` |
| `make excerpts` | the worst ten setup and hold paths at SS and FF of the last `make signoff`, as reStructuredText |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

Detailed routing holds about 26 GB at seven threads (sixth routed run, in the
route and ECO stages), so run one build of the full flow at a time on a 48 GB
machine; two side by side were ended by the out-of-memory killer, and so was
an ECO stage beside a router check of the whole die. On a 15-core machine at
`THREADS=7`, the sixth routed run's `make signoff` took 166 minutes: 58 to the
final stage (routing 44), the ECO stage 57, views 10, `signoff run` 31 and the
own scripts 11.

The project's own checks, for the targets that the sign-off command does not
measure, are in `scripts/` (see `scripts/README.txt`). The reference model is
`model/` (`python3 -m model.estimator tests/cases/CASE`), and its cases are
written by `tests/cases/gen_cases.py`. Unit benches are in `tests/unit/`.
Runs are recorded in [runs/index.rst](runs/index.rst).

## Release 1.0

**Release 1.0 is commit fc64e59.** `signoff run signoff/motion_estimator.toml
-j 7 --release` on the sixth routed run's build, made by one `make signoff
THREADS=7` from a clean checkout of fc64e59, ended in **SIGNOFF PASS**: 31
passed (faults 10 of 10, record 29 of 29); not applicable: frozen, antenna,
levels ([runs/sixth_route.rst](runs/sixth_route.rst)). Every own script passed
in the same `make signoff`. Open at release: the ECO stage's router ends at
155 markers, not 0 (targets table, first row).

After release 1.0, commit 5124344 changed the ECO stage: the net on which the
router stopped with DRT-1231 in every run now loses its wires before the first
routing attempt (`eco_reroute_nets` in `flow/settings/eco.tcl`). On the sixth
routed run's final database the ECO stage then ended at 0 router markers, in
32 minutes instead of 57, with the same 135 new cells and worst hold, and the
views that it built equal the committed ones (seventh routed run,
[runs/seventh_route.rst](runs/seventh_route.rst)). Its `make signoff` ended in
SIGNOFF PASS with every own script passing, and `signoff run --release` in
SIGNOFF PASS (31 passed, faults 10 of 10); setup reads +25.6 ps and hold at SS
+13.7 ps there, and every other figure in the table above is equal. Its
stages before the ECO are the sixth run's, not a new clean checkout. The
release remains 1.0 at fc64e59. The seventh run's netlist equals release
1.0's (sha256 `203278c140c9`); its GDS (`fddeea9fdbf6`) and extraction differ,
from the ECO's routing.

An earlier `--release` of commit fb53987, on the fifth routed run's build,
ended in SIGNOFF FAIL on faults: the abutted-timing fault's clean command
stopped on a SPEF syntax error in `scripts/flat_names.py`, which did not map
OpenROAD's escaped hierarchy separator (`\/`); fc64e59 maps it.

The hand-off set, all built from the sixth routed run's database:

| view | file | built by |
|---|---|---|
| GDS | `build/motion_estimator/views/motion_estimator.gds`, a copy of `eco.gds`, the GDS that sign-off's DRC and LVS judged (SRAMs as black boxes) | `make views` (`make gds` for `eco.gds`) |
| abstract LEF | `views/motion_estimator.lef` (committed) | `make views` (`flow/views.tcl`) |
| Liberty, late and early, SS, TT, FF | `views/motion_estimator_{SS,TT,FF}.lib`, `views/motion_estimator_{SS,TT,FF}_early.lib` (committed) | `make views` (`flow/views.tcl`, one session a corner) |
| netlist | `build/motion_estimator/views/motion_estimator.v`, a copy of `eco.v`, the netlist that sign-off's equivalence and gate-level simulation passed | `make views` |
| SPEF | `build/signoff/motion_estimator/parasitics/{SS,TT,FF}.spef`, sign-off's extraction per corner (one set of ASAP7 RC rules serves all three); `build/motion_estimator/views/motion_estimator.spef`, the flow's extraction | `make signoff`; `make views` |
| SDC per mode | `views/motion_estimator_func.sdc`, `views/motion_estimator_shift.sdc` (committed, stand-alone) | `make views` (`flow/views_sdc.tcl`) |

The built files of the sixth routed run, by sha256 (first 12 hex digits):
GDS `95806e2b9fbb`, netlist `203278c140c9`, the flow's SPEF `8ff412e8685f`,
sign-off's SPEF `23f934e84b0b` (the same file at SS, TT and FF), routed
database `eco.odb` `53caf6ccb755`. A rebuild from fc64e59 at `THREADS=7` is
expected to give the same files: the fifth and sixth routed runs gave equal
databases wherever both were checked (placement, clock tree, pictures of
the GDS) and equal figures throughout.

What the chip must provide is in [doc/integration.rst](doc/integration.rst).

