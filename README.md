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
(`make picture`) from the GDS of the twelfth routed run (the release 1.2
candidate).

**Status.** Release 1.1 is commit f7ccd44. One `make signoff THREADS=7` from
a clean checkout of it, with build/ empty (the ninth routed run), ended in
**SIGNOFF PASS** (31 passed; not applicable: frozen, antenna, levels) with
every own script passing, and `make` exited 0; `signoff run --release` on that
build ended in **SIGNOFF PASS**. It missed one of its own recovery targets,
setup at SS (below). Release 1.0 is commit fc64e59
([runs/sixth_route.rst](runs/sixth_route.rst)).

The candidate for release 1.2 (the flow of 61b3cd7) meets every recovery
target, setup at SS included (+37.7 ps), with release 1.1's RTL and
constraints. Its build (the twelfth routed run, with the eleventh's digests)
ends in **SIGNOFF OPEN**, not signed off: one gate-level run of the bench's
`reset_clk` case, from one random start, counts a column-bus transfer that the
macro made before its reset had acted, and the case requires none from time
zero. The RTL bench fails the same way from 22 of 301 random starts, so this
is the bench's fault, and release 1.1's netlist passed it only by its random
draw. The bench is locked and the RTL frozen, so the item stands on
signoff/pending and release 1.2 is not declared
([runs/release_1_2.rst](runs/release_1_2.rst)). The history of each release
is in [runs/index.rst](runs/index.rst), and release 1.1's in
[runs/release_1_1.rst](runs/release_1_1.rst).

## Targets and results

Release 1.0's figures are from the sixth routed run, one `make signoff` from a
clean checkout of fc64e59 ([runs/sixth_route.rst](runs/sixth_route.rst)).
Release 1.1's are from the ninth routed run, the release build, whose every
figure equals the eighth routed run's (a clean checkout of a56ddfe, the same
flow with release 1.0's views; the routed databases are equal byte for byte)
([runs/release_1_1.rst](runs/release_1_1.rst)). "sign-off" is
`signoff run signoff/motion_estimator.toml` inside that `make signoff`. The
release 1.2 candidate's figures are from the eleventh routed run, one
`make signoff THREADS=12` from a clean checkout of 61b3cd7, which failed
sign-off on one gate-level simulation; the twelfth routed run, a clean
checkout of 6d831b9 on a new machine, gave the same databases, views and
figures, and with that item on signoff/pending ended in SIGNOFF OPEN
([runs/release_1_2.rst](runs/release_1_2.rst)); its hold-buffer count is from
the ECO database of the run before it, which has the same sha256. The
first ten rows are the recovery targets of release 1.1 against release 1.0,
the rest the specification's.

| target | limit | release 1.0 | release 1.1 | release 1.2 candidate (not released) | where |
|---|---|---|---|---|---|
| hold buffers (instances named hold and a number, at the top or in a module) | at most 2,811 (half of release 1.0's) | 5,622 | 1,069 | 1,072 | `scripts/area_power_breakdown.tcl` |
| clock network power (`clock_power_mw`) | at most 9.3 mW | 12.4 mW | 5.2 mW | 5.2 mW | sign-off |
| standard-cell power (`power_mw` less `macro_power_mw`) | at most 23.2 mW | 27.3 mW | 19.8 mW | 19.8 mW | sign-off |
| standard-cell area (`cell_area_um2`) | at most 8,035 um2 | 8,283.5 um2 | 7,710.7 um2 | 7,711.7 um2 | sign-off |
| setup at SS, 0.63 V, 100 C, 5% OCV, 909 ps | at least +20 ps (specification: 0) | +25.4 ps | **+15.2 ps, missed** (below) | +37.7 ps | sign-off |
| hold at SS and FF | at least +4.0 ps at both | +13.5 / +4.0 ps | +14.7 / +6.8 ps | +29.3 / +6.6 ps | sign-off |
| clock insertion at SS | at most 344.3 ps (specification: 350 ps) | clk 344.3, axil_clk 251.9 ps | clk 319.4, axil_clk 237.7 ps | clk 319.3, axil_clk 237.2 ps | `scripts/clock_tree.tcl` |
| clock skew at SS and FF | within 80 ps | clk 68.6 / 49.6, axil_clk 45.4 / 37.1 ps | clk 45.2 / 39.0, axil_clk 38.6 / 42.2 ps | clk 45.8 / 39.9, axil_clk 37.6 / 41.3 ps | `scripts/clock_tree.tcl` |
| worst hold at the seam, both modes | at least +50 ps | +76.6 ps | +76.6 ps | +118.8 ps | `scripts/abutted_timing.tcl` |
| router markers after the ECO stage | 0 | 155 | 0 (second session) | 0 (third session) | ECO log |
| AXI4-Lite clock, synchronous | 1,818 ps | met | met | met | sign-off |
| scan shift, both clocks | 5,000 ps | setup +3,855.5 ps | setup +3,868.5 ps | setup +3,898.1 ps | sign-off |
| longest tile, frame | 6,500 and 384,000 cycles | 6,352 and 370,019 | 6,352 and 370,019 (same RTL) | 6,352 and 370,019 (same RTL) | bench, test=workload |
| child path, tile 0 to tile 1 | at most 21 cycles | 18, asserted in the RTL | 18 | 18 | bench, test=straddle |
| cells (LANES = 1) | about 50,000 (estimate) | 52,649 synthesized, 58,065 placed | 52,649 synthesized, 52,934 placed | 52,649 synthesized, 52,940 placed | sign-off |
| SLVT share | at most 35% of cells | 2.2% | 1.5% (783 of 52,934) | 1.5% (779 of 52,940) | `scripts/slvt_share.py` |
| utilization, outline | 52% at RTL freeze, 3:1 | 53.8% routed; 136.8 x 410.4 um | 52.8% routed; 136.8 x 410.4 um | 52.8% routed; 136.8 x 410.4 um | sign-off |
| clock slew at TT, port-register skew | 60 ps; 30 ps | 20.5 ps; 28.7 ps | 32.4 ps; 22.0 ps | 32.0 ps; 22.4 ps | sign-off |
| routing layers | signals M1 to M7 | M2 to M7, supply pins on M7 | M2 to M7, supply pins on M7 | M2 to M7, supply pins on M7 | sign-off |
| static IR drop | at most 3% per rail | VDD 1.28%, 103.2 mW | VDD 0.83% (5.8 mV), 95.7 mW | VDD 0.83% (5.8 mV), 95.7 mW | sign-off |
| DRC, LVS | no class beyond a stock block's | pass | pass (DRC on 118 of 588 windows) | pass (DRC on 118 of 588 windows) | sign-off |
| equivalence, gate-level simulation | proved; every run | pass; 24 of 24 | pass; 24 of 24 | pass; **23 of 24, open** (reset_clk, seed 3: the bench counts a transfer made before the reset acts; signoff/pending) | sign-off |
| north and south pin match | to the nanometre | 118 pairs, 0 nm | 118 pairs, 0 nm, LEF and GDS | 118 pairs, 0 nm, LEF and GDS | `scripts/pin_match.py` |
| scan shift through every chain | every chain | 8 of 8 | 8 of 8 (7 x 965 and 271 flops) | 8 of 8 (7 x 965 and 271 flops) | `scripts/scan_shift.py` |
| control outputs known after reset | none unknown | 0 of 19 | 0 of 19 | 0 of 19 | `scripts/xcheck_reset.py` |
| Liberty arcs against extracted timing | within 5 ps | 2.1 / 1.9 / 1.9 ps | 2.1 / 1.9 / 1.8 ps | 2.1 / 1.9 / 1.8 ps | `scripts/liberty_arcs.tcl` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.6%, 97.7%; 28 of 30, 18 of 20 | 99.6%, 97.7%; 28 of 30, 18 of 20 | pass; 28 of 30, 18 of 20 | sign-off |

Setup at SS in release 1.1 misses that release's own +20 ps target, though
the specification's limit of 0 is met. The worst path ran from
`south_scan_in[0]` (640 ps input budget) to the scan input of its chain's
first flop, 130 um from the pin. Three changes after the release recover it
([runs/release_1_2.rst](runs/release_1_2.rst)): each chain starts at the flop
nearest its scan input over the whole die (185bef4); the hold cells on the
scan-in paths are sized for setup within the hold margin (013791b), since
hold repair's HB4xp67 cost 76 ps at SS there; and in the ECO stage one more
cell goes ahead of a first flop whose scan-in path hold repair left under the
margin (3f784c6). The tenth routed run (013791b) gave +51.5 ps of setup but
+2.2 ps of hold at FF; its ECO stage run again with 3f784c6 gave +37.7 ps of
setup and +6.6 ps of hold (sign-off's size, placement, routing, power and
timing checks only), and the eleventh routed run, the candidate's release
build, gave the same database and figures.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the design off), Yosys
with read_slang, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and Python 3 with NumPy.

The test command is `bash .ci/run`. It runs
`signoff run signoff/motion_estimator.toml --only lock,design,bench,coverage,mutants`
beside `make place`, then `signoff run --early` on the placed design and
`make check`, in about 14 minutes (13 min 0 s for commit e074d80, from a clean clone with an empty HOME, alone on a 15-core machine).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `eco` | the flow by stage; each stage saves a database under `build/motion_estimator/` and is redone when the content of its inputs changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make count` | cells per unit at LANES = 1 and 2 |
| `make picture` | the layout picture above, from the GDS |
| `make pictures RUN=NAME` | the README picture, the layout by unit and the DR-8 density and congestion maps of one build; `BUILD` must name the folder as the build did, because the stage stamps hold file names |
| `make committed-views` | `make views`, then copies the LEF, Liberty and SDC views into `views/` |
| `make excerpts` | the worst setup and hold paths at SS and FF of the last `make signoff`, and the worst internal path of each class on each clock, as reStructuredText |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

Detailed routing and the ECO stage hold about 26 GB each, so run one build of
the full flow at a time on a 48 GB machine: a second router beside a release
build was ended by the out-of-memory killer and took that build with it. On a
15-core machine, the eighth routed run's `make signoff THREADS=7` took about
170 minutes of work: 62 to the final stage (routing 46), the ECO stage 59 (two
sessions), views 6, `signoff run` 32 and the own scripts 10. `THREADS` sets
the thread count of every OpenROAD stage, and each stage's stamp holds it, so a
build at another count starts again from the floorplan.

The project's own checks, for the targets that the sign-off command does not
measure, are in `scripts/` (see `scripts/README.txt`). The hold-buffer,
clock-tree and power breakdown of a build is printed by
`BREAKDOWN_ODB=... BREAKDOWN_SDC=constraints/func.sdc [BREAKDOWN_SPEF=... BREAKDOWN_ACTIVITY=...] openroad -no_init -exit scripts/area_power_breakdown.tcl`.
`python3 scripts/power_up_probe.py` runs the RTL bench's `reset_clk` case from
300 random starts with a probe on the north neighbour, and shows which
failures come from a transfer before the reset acts.
The reference model is `model/` (`python3 -m model.estimator tests/cases/CASE`),
and its cases are written by `tests/cases/gen_cases.py`. Unit benches are in
`tests/unit/`. Runs are recorded in [runs/index.rst](runs/index.rst).

## Releases

### Release 1.1

Release 1.1 has release 1.0's RTL, floorplan, pins and power grid, and a new
clock tree and hold repair ([runs/release_1_1.rst](runs/release_1_1.rst)):
BUFx6f leaves for clusters of 14 sinks within 24 um in place of BUFx16f for 8,
no dummy loads, BUFx2 skew padding, scan chains ordered again after the tree
so that consecutive flops share a leaf, the HB delay cells in functional hold
repair, a hold margin of 8 ps set from the measured gap between the estimate
and the extraction, and the extraction read for each corner in the final and
ECO stages. A router stop on a pin without access point (DRT-1231) in the ECO
stage now lists the net and starts a fresh session that routes it first, so
no net is named in the settings. The GDS and the flow's SPEF carry no date, so
one database gives one file.

The hand-off set is built by `make views` and `make signoff`. The ninth
routed run's files by sha256 (first 12 hex digits): GDS `cae47035774c`,
netlist `7f8415ad35bf`, the flow's SPEF `afba36d12d2b`, ECO database
`13fe44a99a77`. The eighth routed run gave the same four digests.

| view | file |
|---|---|
| GDS | `build/motion_estimator/views/motion_estimator.gds`, a copy of `eco.gds`, the GDS that sign-off's DRC and LVS judged (SRAMs as black boxes) |
| abstract LEF | `views/motion_estimator.lef` (committed) |
| Liberty, late and early, SS, TT, FF | `views/motion_estimator_{SS,TT,FF}.lib`, `views/motion_estimator_{SS,TT,FF}_early.lib` (committed); the chip reads the late view for max and the early view for min analysis (doc/integration.rst) |
| netlist | `build/motion_estimator/views/motion_estimator.v`, a copy of `eco.v` |
| SPEF | `build/signoff/motion_estimator/parasitics/{SS,TT,FF}.spef` (sign-off's extraction), `build/motion_estimator/views/motion_estimator.spef` (the flow's) |
| SDC per mode | `views/motion_estimator_func.sdc`, `views/motion_estimator_shift.sdc` (committed, stand-alone) |

### Release 1.0

Release 1.0 is commit fc64e59. It builds from a clean checkout of that commit
with `git checkout fc64e59` and `make signoff THREADS=7` (about 166 minutes).
Its ECO stage ends at 155 router markers, which sign-off's routing, DRC and LVS
checks pass. Its figures are in the first column above and in
[runs/sixth_route.rst](runs/sixth_route.rst).
