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
(`make picture`) from release 1.4's GDS (sha256 `d685a8b11680`).

**Status.** Release 1.4, netlist revision 0x02, is a new layout from RTL that
holds functional ECO 1 (bit 1 of `COUNTER_CLEAR` clears `FRAME_SYNC_COUNT`), counts both frames that one beat damages in
`LINE_ERROR_COUNT`, and lets `STATUS.busy` fall when the last record is
produced. Release 1.4 is commit 261633c. One `make signoff THREADS=12` from
a clean clone, with build/ empty (the sixteenth routed run, 151 minutes;
started at 3ed415d, whose build inputs are those of 261633c), ended in
**SIGNOFF PASS** with every own script passing, and `signoff run --release`
on databases equal to it ended in SIGNOFF PASS at 261633c (faults 14 of 14). Open: nothing on
signoff/pending; the notes and weaknesses are listed in
[runs/release_1_4.rst](runs/release_1_4.rst).

## Targets and results

Each column is one `make signoff` from a clean checkout of the release
commit, with build/ empty: release 1.3 the fourteenth routed run
([runs/release_1_3.rst](runs/release_1_3.rst)), release 1.4 the sixteenth
([runs/release_1_4.rst](runs/release_1_4.rst)). "sign-off" is
`signoff run signoff/motion_estimator.toml` inside that `make signoff`
(`signoff/motion_estimator_eco1.toml` for release 1.3). Earlier releases are
in [runs/releases.rst](runs/releases.rst).

| target | limit | release 1.3 | release 1.4 | where |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 909 ps | at least 0 | +37.5 ps | +36.5 ps | sign-off |
| hold at SS and FF | at least 0 | +29.3 / +6.7 ps | +23.7 / +7.1 ps | sign-off |
| clock insertion at SS | at most 350 ps | clk 319.1, axil_clk 237.4 ps | clk 334.5, axil_clk 227.0 ps | `scripts/clock_tree.tcl` |
| clock skew at SS and FF | within 80 ps | clk 45.9 / 39.9, axil_clk 36.7 / 41.3 ps | clk 48.3 / 46.0, axil_clk 32.2 / 34.7 ps | `scripts/clock_tree.tcl` |
| seam timing, four abutted instances | met in both modes | hold +118.4 ps | hold +102.9 ps | `scripts/abutted_timing.tcl` |
| AXI4-Lite clock, synchronous | 1,818 ps | met | met | sign-off |
| scan shift, both clocks | 5,000 ps | setup +3,896.7 ps | setup +3,886.2 ps | sign-off |
| longest tile, frame | 6,500 and 384,000 cycles | 6,352 and 370,019 | 6,352 and 370,019 | bench, test=workload |
| child path, tile 0 to tile 1 | at most 21 cycles | 18 | met in every run | RTL assertion in every bench run |
| cells (LANES = 1) | about 50,000 (estimate) | 52,631 synthesized, 52,951 placed | 52,695 synthesized, 53,324 placed | sign-off |
| SLVT share | at most 35% of cells | 1.5% (779 of 52,951) | 2.0% (1,078 of 53,324) | `scripts/slvt_share.py` |
| utilization, outline | 52% at RTL freeze, 3:1 | 52.8% routed; 136.8 x 410.4 um | 52.8% routed; 136.8 x 410.4 um | sign-off |
| clock slew at TT, port-register skew | 60 ps; 30 ps | 32.0 ps; 22.5 ps | 36.5 ps; 29.0 ps | sign-off |
| routing layers | signals M1 to M7 | M2 to M7, supply pins on M7 | M2 to M7, supply pins on M7 | sign-off |
| static IR drop, power | at most 1.5% per rail (the macro's share of 3%) | VDD 0.83% (5.8 mV), 95.7 mW, judged against 3% | VDD 1.18% (8.3 mV), 95.7 mW | sign-off |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 118 of 588 windows) | pass (DRC on 118 of 588 windows) | sign-off |
| equivalence, gate-level simulation | proved; every run | pass against the resynthesized patched RTL (21 of 23,787 points of the RTL comparison rest on random simulation); 24 of 24 | pass (21 of 23,790 points of the RTL comparison rest on random simulation); 24 of 24 | sign-off |
| north and south pin match | to the nanometre | 118 pairs, 0 nm, LEF and GDS | 118 pairs, 0 nm, LEF and GDS | `scripts/pin_match.py` |
| scan shift through every chain | every chain | 8 of 8 (7 x 965 and 271 flops) | 8 of 8 (6 x 965, 966 and 271 flops) | `scripts/scan_shift.py` |
| every output from a flop | every output bit | not checked | 153 of 153 output bits | `scripts/output_registers.py` |
| control outputs known after reset | none unknown | 0 of 19 (clocks not aligned) | 0 of 19 | `scripts/xcheck_reset.py` |
| Liberty arcs against extracted timing | within 5 ps | 2.1 / 1.9 / 1.8 ps | 2.1 / 2.0 / 1.9 ps | `scripts/liberty_arcs.tcl` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.6%, 97.7%; 28 of 30, 18 of 20 | 99.6%, 97.7%; 28 of 30, 18 of 20 | sign-off |

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the design off), Yosys
with read_slang, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and Python 3 with NumPy.

The test command is `bash .ci/run`. It runs
`signoff run signoff/motion_estimator.toml --only lock,design,bench,coverage,mutants`
beside `make place`, then `signoff run --early` on the placed design and
`make check`, in about 15 minutes (963 s for commit e73da9b and 863 s for 3200670, each from a clean clone with an empty HOME, on a 15-core machine that other runs shared).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `eco` | the flow by stage; each stage saves a database under `build/motion_estimator/` and is redone when the content of its inputs changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make count` | cells per unit at LANES = 1 and 2 |
| `make picture` | the layout picture above, from the GDS |
| `make pictures RUN=NAME` | the README picture, the layout by unit and the DR-8 density and congestion maps of one build; `BUILD` must name the folder as the build did |
| `make committed-views` | `make views`, then copies the LEF, Liberty and SDC views into `views/` |
| `make excerpts` | the worst setup and hold paths of the last `make signoff`, as reStructuredText |
| `make signoff` | the flow from a clean checkout to GDS and views, then the sign-off command and the project's own checks |

Run one build of the full flow at a time on a 48 GB machine: detailed routing
and the ECO stage hold about 26 GB each. `THREADS` sets the thread count of
every OpenROAD stage and goes into each stage's stamp, so a build repeats
exactly at a fixed count, and another count starts again from the floorplan.

The project's own checks, for the targets that the sign-off command does not
measure, are in `scripts/` (see `scripts/README.txt`).
`python3 scripts/power_up_probe.py --all` runs every case of the RTL bench
from random starts and prints the column-bus transfers made before the reset
acts. The reference model is `model/`
(`python3 -m model.estimator tests/cases/CASE`), its cases come from
`tests/cases/gen_cases.py`, and unit benches are in `tests/unit/`. Every run
is listed in [runs/index.rst](runs/index.rst).

## Releases

Each release builds from a clean checkout of its commit, with build/ empty:
`git clone` the repository, `git checkout COMMIT`, and `make signoff THREADS=N`
at the thread count given, since the stages' stamps hold it. The digests are
sha256, first 12 hex digits. Releases 1.0 to 1.3 were built on earlier
machines and have not been rebuilt on this one. Release 1.3 was functional
ECO 1 on release 1.2's database; its patch, script, sign-off configuration,
fault and views (eco/eco1.patch, flow/eco1.tcl,
signoff/motion_estimator_eco1.toml, tests/faults/eco1_release_control_regs.patch,
views/eco1/) are no longer used by the build or CI, and run at commit 7dd87a9
(`make signoff` there).

| release | commit | build | GDS, netlist, the flow's SPEF, ECO database | what it brought |
|---|---|---|---|---|
| 1.4 | 261633c | `THREADS=12`, 151 minutes (the sixteenth routed run) | `d685a8b11680`, `f136674c43b8`, `0e230ff4b7ea`, `32555e8cc3fd` | netlist revision 0x02: functional ECO 1 in the RTL, `LINE_ERROR_COUNT` counts both frames that one beat damages, `STATUS.busy` falls when the last record is produced; a new layout from RTL ([runs/release_1_4.rst](runs/release_1_4.rst)) |
| 1.3 | 7dd87a9 | `THREADS=12`, 205 minutes for both (the fourteenth routed run) | `640a7f13ed17`, `72c4cc2ff2c8`, `784e45880e2d`, `4c3fcc347a2a` (build/motion_estimator_eco1) | functional ECO 1: bit 1 of `COUNTER_CLEAR` clears `FRAME_SYNC_COUNT`, `ID` 0x4D450101; 11 cells added on release 1.2's routed database, no cell moved ([runs/release_1_3.rst](runs/release_1_3.rst)) |
| 1.2 | d7bae37 | `THREADS=12`, 125 minutes (thirteenth routed run) | `1995fd15ed55`, `737d678fd5cf`, `40a5aea49d9d`, `97fc5f09d29c` | setup at SS recovered (scan chains start at the flop nearest their input, scan-in hold cells sized for setup); the bench's north neighbour judges column-bus traffic from its first reset; the power-up duty in the interface specification ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 1.1 | f7ccd44 | `THREADS=7`, 149 minutes (ninth routed run) | `cae47035774c`, `7f8415ad35bf`, `afba36d12d2b`, `13fe44a99a77` | a new clock tree and hold repair: hold buffers from 5,622 to 1,069, clock power from 12.4 to 5.2 mW ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| 1.0 | fc64e59 | `THREADS=7`, 166 minutes (sixth routed run) | not recorded | the first release; its ECO stage ends at 155 router markers, which sign-off's routing, DRC and LVS checks pass ([runs/sixth_route.rst](runs/sixth_route.rst)) |

The hand-off views of a build:

| view | file |
|---|---|
| GDS | `build/motion_estimator/views/motion_estimator.gds`, a copy of `eco.gds`, the GDS that sign-off's DRC and LVS judged (SRAMs as black boxes) |
| abstract LEF | `views/motion_estimator.lef` (committed) |
| Liberty, late and early, SS, TT, FF | `views/motion_estimator_{SS,TT,FF}.lib`, `views/motion_estimator_{SS,TT,FF}_early.lib` (committed); the chip reads the late view for max and the early view for min analysis (doc/integration.rst) |
| netlist | `build/motion_estimator/views/motion_estimator.v`, a copy of `eco.v` |
| SPEF | `build/signoff/motion_estimator/parasitics/{SS,TT,FF}.spef` (sign-off's extraction), `build/motion_estimator/views/motion_estimator.spef` (the flow's) |
| SDC per mode | `views/motion_estimator_func.sdc`, `views/motion_estimator_shift.sdc` (committed, stand-alone) |

The abstract LEF of release 1.4 equals that of releases 1.2 and 1.3.
