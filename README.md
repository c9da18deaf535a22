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
(`make picture`) from the GDS of the third routed run.

**The macro is not signed off.** The last run, `make signoff` as one command
from a clean checkout of commit 0195055 ([runs/clean_signoff.rst](runs/clean_signoff.rst)),
passed every own script and 25 sign-off checks. Open: signal slew at FF over
0.32 ns on 18 pins (0.3313 ns worst, in `signoff/pending`), the views committed
before that run (now replaced by its views, `rebuilt` not run again), and the
record (`die_aspect` needs a whole `--record` run). Release 1.0 is not declared.

## Targets and results

"Clean run" is the clean-checkout `make signoff` run above; "fourth route"
([runs/fourth_route.rst](runs/fourth_route.rst)) and "third route" are the
earlier routed runs; the runs are listed in [runs/index.rst](runs/index.rst).
Rows that name an earlier run were not renewed from the clean run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 909 ps, slack at least 0 | +3.1 ps (fourth route); met in the clean run | fourth route, sign-off; clean run, sign-off |
| hold at SS and FF | slack at least 0 | +4.8 ps at FF (fourth route); +3.8 ps (clean run) | fourth route and clean run, sign-off |
| AXI4-Lite clock, synchronous | 1,818 ps | met | third route, sign-off |
| scan shift, both clocks | 5,000 ps | setup met with 3.86 ns to spare; hold as in func | third route, sign-off |
| longest tile | at most 6,500 cycles | 6,352 | bench, test=workload |
| frame (59 tiles) | at most 384,000 cycles (349 us) | 370,019 | bench, test=workload |
| child path, tile 0 to tile 1 | at most 21 cycles | 18, asserted in the RTL | bench, test=straddle |
| cells (LANES = 1) | about 50,000 (estimate) | 52,637 synthesized, 57,891 placed after routing | synthesis; third route |
| SLVT share | at most 35% of cells | 2.2% | clean run, scripts/slvt_share.py |
| utilization at RTL freeze | 52% | 51.9% at the floorplan, 53.8% after routing | floorplan; third route |
| outline | 3:1, long edges west and east | die 136.8 um x 410.4 um (die_area_um2 56,143), core 134.622 um x 406.080 um | floorplan |
| clock insertion delay | at most 350 ps | clk 344.3 ps, axil_clk 251.9 ps at SS; 244.1 and 185.6 ps at FF | clean run, scripts/clock_tree.tcl |
| clock skew | within 80 ps | clk 68.6 ps, axil_clk 45.4 ps at SS; 49.6 and 37.1 ps at FF | clean run, scripts/clock_tree.tcl |
| clock slew at TT | at most 60 ps | 18.8 ps, 0 of 7,034 pins over | fourth route, sign-off; passed in the clean run |
| port-register skew, signal slew | sign-off limits | skew pass; signal slew at FF 0.3313 ns on 18 pins (limit 0.32) | clean run, sign-off (open) |
| routing layers | signals M1 to M7, M8 and M9 free | M2 to M7, supply pins on M7 | `make check` |
| static IR drop | at most 3% per rail | 1.19% (8.4 mV), fed at the M7 pins, 102.8 mW | third route, sign-off |
| DRC, LVS | no class of error beyond a stock block's | pass | third route, sign-off |
| equivalence, RTL against layout | proved | equiv 6 of 6, rtl 7 of 7 | third route, sign-off |
| gate-level simulation | every run on both netlists | 24 of 24 | third route, sign-off |
| north and south pin match | to the nanometre | 118 pairs, 0 nm, on the LEF and on the GDS | third route, scripts/pin_match.py |
| scan shift through every chain | every chain | 8 of 8 chains (7 x 965 and 271 flops) | third route, scripts/scan_shift.py |
| flat timing of two abutted instances | slack at least 0 | func hold 94.9 ps at FF, shift hold 76.6 ps at FF, setup over 1,119 ps | clean run, scripts/abutted_timing.tcl |
| control outputs known after reset | none unknown | 0 of 19 | RTL, scripts/xcheck_reset.py |
| Liberty arcs against extracted timing | within 5 ps | SS 2.1, TT 1.9, FF 1.9 ps worst, late and early views | clean run, scripts/liberty_arcs.tcl |
| bench on RTL | every run passes | 12 of 12 | third route, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 97.7% of branches | third route, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | mutant check on this RTL (runs/mutants.rst) |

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
`make check`, in about 15 minutes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `eco` | the flow by stage; each stage saves a database under `build/motion_estimator/` and is redone when the content of its inputs changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make check` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make count` | cells per unit at LANES = 1 and 2 |
| `make picture` | the layout picture above, from the GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

The project's own checks, for the targets that the sign-off command does not
measure, are in `scripts/` (see `scripts/README.txt`). The reference model is
`model/` (`python3 -m model.estimator tests/cases/CASE`), and its cases are
written by `tests/cases/gen_cases.py`. Unit benches are in `tests/unit/`.
Runs are recorded in [runs/index.rst](runs/index.rst).
