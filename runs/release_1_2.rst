=====================================
Release 1.2: setup at the scan inputs
=====================================

Release 1.1 met every recovery target but one: setup at SS was +15.2 ps
against the +20 ps target (the specification's limit of 0 was met). This
record covers the two fixes made after it, the trials that judged them, and
the builds. The RTL, the constraints and the locked limits are unchanged.

Cause
=====

In the eighth routed run the worst setup path ran from ``south_scan_in[0]``
(640 ps input budget) to the scan input of chain 0's first flop, 130 um away.
Two causes were read from the paths:

1. **Distance.** The re-ordering after the tree took each chain's first flop
   from its own stripe of leaves, and the westmost stripes hold no flop near
   the south edge. First fix (185bef4): each chain starts at the flop nearest
   its scan input over the whole domain (trial J in :doc:`release_1_1`).
2. **The hold cell.** With the first flop near its pin, the wire no longer
   gives the hold delay that the port's minimum input delay of 0 needs, and
   hold repair puts one delay cell on each scan-in path. A probe of trial J's
   global-route database (placement estimate, functional mode) read chain 0's
   path as::

       south_scan_in[0] (in)                       640.0 input external delay (SS)
       hold9539/Y (HB4xp67_ASAP7_75t_L)             76.1
       input8223/Y (BUFx2_ASAP7_75t_L)              32.3
       wire8747/Y (BUFx12_ASAP7_75t_L)              34.6
       .../even_q[0]$_DFF_P_/SI                     +26.5 setup slack at SS
                                                    +21.8 hold slack at FF

   Hold at FF was 14 ps above the 8 ps margin: the HB4xp67 gives 33.5 ps at FF
   where about 20 would do, and costs 76 ps at SS. Second fix (013791b):
   ``size_scan_in_hold_cells`` (flow/setup.tcl), after hold repair at the
   clock-tree stage and at global route, sets each hold cell between a scan
   input and its chain's first flop to the master, of BUFx2 and the four hold
   cells, with the most setup slack that keeps the hold margin at that flop.

   All first flops near the south pins are behind one clock gate
   (``u_tile_fetch/g_lane[0].u_offset_rotator/u_even_gate``) with equal clock
   arrivals (321 ps late at SS, 195 ps early at FF, by the probe), so the
   choice of first flop cannot also pick a better clock.

Trials
======

Each trial ran the clock-tree stage and the global-route part of the route
stage on release 1.0's placed database, with four or six threads, by a probe
script (``grprobe2.tcl``) that was never committed and is lost. The figures of
trials J to M therefore cannot be remade from the repository, and stand only
as the reason for the choices; the routed runs below, which are one
``make`` each from a commit, can. The slacks are the flow's estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change against J
     - worst setup at global route (ps)
     - worst scan-in path at global route (ps)
     - result
   * - J
     - none (185bef4)
     - +17.8 (``vec_tready`` to ``u_vector_out/data_q[21]``)
     - +23.9 (``south_scan_in[0]``)
     - base
   * - K
     - ``repair_timing -hold ... -setup_margin 20`` in ``repair_hold``
     - +17.8
     - +23.9
     - no effect: the clock-tree and global-route databases equal J's byte for
       byte, so hold repair does not read the setup margin
   * - L
     - ``setup_margin_ps`` 5 to 25 in every stage after placement
     - +6.5 (``south_scan_in[0]``)
     - +6.5
     - rejected: ``vec_tready`` paths rose to +29.0, but the hold repair after
       the setup repair cost chain 0 more than before
   * - M
     - ``size_scan_in_hold_cells`` after hold repair (013791b)
     - +17.8 (``vec_tready``)
     - +47.1 (``south_scan_in[0]``, HB3xp67); every scan-in path at least
       +47 ps
     - taken

J and K also show that the clock-tree and global-route stages give the same
databases at four and six threads.

The ``vec_tready`` paths that lead at global route read +14.2 ps there in
release 1.1 and +54.1 ps after extraction in its eighth routed run: the
global-route estimate of that path is pessimistic.

Tenth routed run
================

``make views THREADS=12`` from a clean checkout of 013791b (the first fix and
the sizing at the clock-tree and global-route stages), build/ empty, took 98
minutes: synthesis to the clock tree 12, routing 24, the ECO stage 51 (three
sessions: the router stopped on ``u_corner_turn/_0043_`` and then on
``u_corner_turn/_0071_`` with DRT-1231, and the third session ended at 0
markers), views 10. Its clock-tree and global-route lines equal trial M's.
``signoff run --record --only size,placement,routing,power,timing -j 8``
on it passed every check it ran (12 passed) and gave:

.. list-table::
   :header-rows: 1

   * - figure
     - eighth routed run (release 1.1)
     - tenth routed run
   * - setup at SS (ps)
     - +15.2
     - **+51.5**
   * - hold at SS / TT / FF (ps)
     - +14.7 / - / +6.8
     - +29.3 / +14.4 / **+2.2**
   * - ``cell_area_um2``
     - 7,710.7
     - 7,711.5
   * - ``power_mw`` / ``clock_power_mw`` / standard cells (mW)
     - 95.7 / 5.18 / 19.77
     - 95.66 / 5.17 / 19.76
   * - router markers (``router_violations``)
     - 0
     - 0
   * - clock slew (ps), port skew (ps)
     - 32.4, 22.0
     - 32.0, 22.5

Setup met the +20 ps target, but hold at FF fell to +2.2 ps, below the +4.0 ps
target (the specification's limit of 0 is met). The worst hold endpoints after
the ECO round were the first flops of chains 2, 6 and 4 (+2.2, +2.7 and
+6.1 ps in the flow's report, at the margin of 7 ps). The ECO's hold repair
found them and inserted nothing (RSZ-0064): its delay cell, HB4xp67, costs
76 ps at SS, more than their setup slack of 50 to 70 ps. In release 1.1 the
130 um wires to the first flops had given that hold delay for free. The run
was not signed off in full (no DRC, LVS, bench or rebuilt check); its
database and views are not committed.

ECO stage again
===============

The third fix (3f784c6): ``size_scan_in_hold_cells`` with ``insert`` set, in
the ECO stage only, puts one more cell ahead of a chain's first flop where the
scan-in path is still under the hold margin after hold repair, of the master
(BUFx2 or a hold cell) that keeps the margin with the most setup. The
clock-tree and global-route stages add no cell, so a build of 3f784c6 equals
the tenth routed run up to its final database.

The tenth run's ECO stage was run again by hand on a copy of its final
database and extraction with the flow of 3f784c6 (the proc without the
``insert`` argument, which does the same in the ECO stage), at 12 threads. To
save two sessions, the list of nets to route first held from the start the
two nets on which the tenth run's ECO had stopped; the Makefile's ECO stage
starts with an empty list. Its log::

    scan-in hold cell hold9837 added on south_scan_in[2]: BUFx2_ASAP7_75t_L, setup 68.6 to 49.9 ps, hold 2.7 to 11.0 ps
    scan-in hold cell hold9838 added on south_scan_in[4]: BUFx2_ASAP7_75t_L, setup 59.1 to 40.2 ps, hold 6.6 to 15.2 ps
    scan-in hold cell hold9839 added on south_scan_in[6]: BUFx2_ASAP7_75t_L, setup 66.8 to 48.8 ps, hold 3.2 to 11.0 ps
    eco: 18 cells added, 37 nets routed again
    eco: 0 router markers
    eco: after the round, 0 slew or capacitance misses, worst hold 6.553924096306644

It took 18 minutes. ``make -o build/motion_estimator/eco.odb views
THREADS=12`` then wrote the GDS and the views, and
``signoff run --record --only size,placement,routing,power,timing -j 12``
passed every check it ran (12 passed):

.. list-table::
   :header-rows: 1

   * - figure
     - tenth routed run
     - ECO stage again
   * - setup at SS (ps)
     - +51.5
     - +37.7
   * - hold at SS / TT / FF (ps)
     - +29.3 / +14.4 / +2.2
     - +29.3 / +14.9 / +6.6
   * - ``cell_area_um2``
     - 7,711.5
     - 7,711.7
   * - ``power_mw`` / ``clock_power_mw`` (mW)
     - 95.66 / 5.17
     - 95.66 / 5.17
   * - placed cells
     - 52,937
     - 52,940
   * - router markers
     - 0
     - 0

Its views and ``runs/signoff.csv`` are committed with the release candidate.
A clean build of that commit must give the same views, which its rebuilt
check compares.

Eleventh routed run: the release build of the candidate
=======================================================

One ``make signoff THREADS=12`` from a clean checkout of 61b3cd7, build/
empty, started at 17:27 UTC. Its clock-tree, route and final databases equal
the tenth routed run's byte for byte; its ECO stage stopped on the same two
nets (``u_corner_turn/_0043_``, then ``u_corner_turn/_0071_``) and ended at 0
markers in the third session, and its ECO database equals the ECO-again run's
(sha256 ``97fc5f09d29c``). GDS ``1995fd15ed55``, netlist ``737d678fd5cf``,
the flow's SPEF ``40a5aea49d9d``.

Sign-off ended in **SIGNOFF FAIL**: 30 passed (rebuilt and record included),
not applicable frozen, antenna and levels, and one failed:

    FAIL  gatesim      23 of 24 items passed, 1280 s
            fail final/test=reset_clk: fails from seed3: BENCH FAIL reset_clk cycle 24487:
            north traffic without a request, after: case pan: 5376 beats, 2 good frames,
            0 damaged, 59 records

The bench's ``reset_clk`` case holds ``reset_n`` low for 43 clk cycles while it
reads a local register over the column bus, and then requires that the north
neighbour saw no transaction. On the routed netlist, with the simulator's
random initial values and seed 3, one transaction went north. The same binary
with seeds 4, 5, 6 and 7 passed this case (runs by hand, 73 s each); the RTL
bench passed every case and seed, and so did release 1.1's netlist (ninth
routed run, 24 of 24). The equivalence check passed, with 21 of 23,787
compare points in ``u_tile_fetch`` resting on 20,000 random cycles. The
two netlists differ in the scan order, in where hold repair put its buffers,
and in three buffers on scan-in paths; buffers change no function in a
simulation without cell delays. The cause is not known: a state that only
this netlist's random start reaches is likely, but it was not traced. It stays a
listed miss; the RTL is frozen, and the bench and its cases are locked.

The own scripts, in that ``make signoff``:

    slvt_share: PASS, 779 of 52940 standard cells SLVT (1.5%), limit 35%
    pin_match lef: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    clock_tree slow: PASS, axil_clk 237.2/37.6 ps, clk 319.3/45.8 ps (insertion/skew, limits 350/80 ps, SPEF)
    clock_tree fast: PASS, axil_clk 180.1/41.3 ps, clk 225.4/39.9 ps (insertion/skew, limits 350/80 ps, SPEF)
    xcheck_reset: PASS, 0 of 19 control outputs unknown
    scan_shift: PASS, 8 of 8 chains shift in exactly their length (965/965/965/965/965/965/965/271 flops)
    abutted_timing func fast: PASS, northward setup 1405.5, northward hold 118.8, southward setup 1401.5, southward hold 157.7 ps
    abutted_timing shift fast: PASS, northward setup 4516.6, northward hold 118.8, southward setup 4583.5, southward hold 157.7 ps
    liberty_arcs: PASS, worst SS 2.1 ps, TT 1.9 ps, FF 1.8 ps (limit 5.0 ps)

The abutted-timing runs at SS passed too. ``make`` exited 2 (sign-off's
failure) after 148.5 minutes.

Figures from its sign-off: setup at SS +37.7 ps; hold at SS / TT / FF
+29.3 / +14.9 / +6.6 ps; ``cell_area_um2`` 7,711.7; ``power_mw`` 95.66 of
which macros 75.90 and the clock network 5.17 (standard cells 19.76 mW);
52,940 placed cells; IR drop 0.83% (5.8 mV); clock slew 32.0 ps, port skew
22.4 ps; scan shift setup +3,898.1 ps; mutants 93.3% and 90.0%. Hold
buffers: 1,072 by ``scripts/area_power_breakdown.tcl`` on the ECO-again run's
database, which has this run's digest.

Because sign-off failed, release 1.2 is not declared. Every recovery target
of release 1.1 is met by this build, setup at SS included.

``signoff run --release -j 4 --out build/signoff/release`` on the same build,
run beside its sign-off run, also ended in **SIGNOFF FAIL**: 30 passed, failed
gatesim (23 of 24, the same case and seed), not applicable frozen, antenna and
levels.

Cause of the gate-level failure
===============================

The bench's north neighbour takes its reset from the macro's
``north_axil_reset_n``, which is a flop (``~rst`` of the column slice's reset
synchronizer, one edge later). The bench holds ``south_axil_reset_n`` low from
time zero, so the first rising ``axil_clk`` edge is A0 of the reset sequence in
the interface document, and the logic is in reset only from A3. Until then
every flop of the domain holds its start value, ``north_axil_reset_n`` and the
north valid flops included, and the specification lets a transfer complete up
to A2. From some random starts the neighbour sees its reset high and a valid
high at A1 or A2 and counts a transfer. The ``reset_clk`` case requires, some
24,000 cycles later, that the neighbour has counted no transfer since time
zero, so it judges an output before the reset has acted.

``scripts/power_up_probe.py`` binds a probe into the bench's north neighbour
(RTL, the bench and its cases as locked) and ran ``reset_clk`` from 300 random
starts (``+verilator+rand+reset+2``, seeds 1 to 300, as a gate-level run gives
them) and from all ones (runs/power_up_probe_reset_clk.txt):

    power_up_probe: PASS, +test=reset_clk: 301 starts, 22 failed, 22 with a north
    transfer before edge A3 (edges 1 to 3), 22 of the failures among them, 0 with a
    transfer from A3 on, 0 unread; rst first seen high at edges [1, 2, 3]

Every failure is "north traffic without a request" at cycle 24487, with its
only north transfer at edge 2 (A1) or 3 (A2); no start gave a transfer later,
and no passing start gave one at all. Seed 2 is among the failing RTL
starts: sign-off's RTL bench runs without random starts, and its gate-level
runs draw their random values in the netlist's own order, so seed N of a
netlist is not seed N of the RTL. The other eleven cases ran from 40 random
starts each on the same RTL build (by hand, seeds 1 to 40): none failed.

On the routed netlist, the same probe (with ``-DPOWER_UP_PROBE_NETLIST``,
which leaves out the RTL-only synchronizer line) was compiled by hand with
the gate-level build command that sign-off wrote for the final netlist of the
twelfth routed run (below), and ran ``reset_clk`` from seeds 1 to 7 and all
ones: seed 3 failed with one read counted at edge 2 (A1) and nothing after,
and the other seven passed.

So the failure is the bench's, and whether a netlist passes this case depends
on where its random start puts the few flops of the column slice: release
1.0's and 1.1's netlists passed it from sign-off's three starts, and the
candidate's fails it from one. Neither the RTL (frozen) nor the bench (locked)
was changed. A bench that took the neighbour's counts after the opening
reset, or counted only after the neighbour had seen its reset low, would
judge the case from reset on; the bench is locked, so the item stands on
signoff/pending:

    motion_estimator:gatesim:final/test=reset_clk  the locked bench counts north
    column-bus transfers from time zero, before the reset has acted ...

Twelfth routed run: the candidate rebuilt on a new machine
==========================================================

The build machine was replaced (15 cores, 48 GB, OpenROAD 26Q2, Verilator
5.046), with build/ and every earlier database gone. One
``make signoff THREADS=12`` from a clean checkout of 6d831b9 (the flow of
61b3cd7; later commits changed records only), build/ empty, started at 21:20
UTC and took 136 minutes. Its ECO stage stopped on the same two nets as the
eleventh run's and ended at 0 markers in the third session. Every database
and view has the eleventh run's digest: ECO database ``97fc5f09d29c``, GDS
``1995fd15ed55``, netlist ``737d678fd5cf``, the flow's SPEF
``40a5aea49d9d``. So the flow repeats across machines at a fixed thread
count.

Sign-off ended as the eleventh run's did, in **SIGNOFF FAIL**: 30 passed
(lock and record included), not applicable frozen, antenna and levels, and
gatesim 23 of 24 with the same item (``final/test=reset_clk``, seed 3,
cycle 24487). Every figure of report.json equals the eleventh run's (setup
+37.7 ps at SS, hold +29.3 / +14.9 / +6.6 ps at SS / TT / FF,
``cell_area_um2`` 7,711.7, ``power_mw`` 95.66, ``clock_power_mw`` 5.17), and
every own script passed with the eleventh run's figures (slvt 779 of 52,940;
pin match 0 nm in LEF and GDS; clock tree SS clk 319.3/45.8 ps, axil_clk
237.2/37.6 ps; xcheck 0 of 19; scan shift 8 of 8; seam hold +118.8 ps;
Liberty arcs 2.1 / 1.9 / 1.8 ps). ``make`` exited 2.

With the item on signoff/pending (437e589), ``make signoff THREADS=12`` ran
again in the same build folder: every stage's stamp was unchanged, so it
rebuilt only the views (equal byte for byte to the committed ones) and ran
sign-off and the own scripts, in 47 minutes. It ended in **SIGNOFF OPEN**
(not signed off): 30 passed, open gatesim (the same item, seed 3, with the
pending row's reason), not applicable frozen, antenna and levels; every own
script passed with the figures above, and ``make`` exited 0.
``signoff run --release`` was not run on it: the release bars allow nothing
open, so it would fail on this item. ``signoff run --record`` was not run
either; runs/signoff.csv stays the ECO-again run's, whose figures this build
repeats.

``scripts/power_up_probe.py`` was seen to fail on a bad input:
``--plusargs "+test=no_such_case" --starts 3`` gave
``power_up_probe: FAIL ... 4 starts, 4 failed`` (the bench's "unknown test"
failure is not a transfer before A3) and exit 1.

The bench's first reset
=======================

For release 1.2 the two bench files were opened for one change: the north
neighbour judges column-bus traffic from its first reset on. The RTL, the
flow, the constraints and the cases are those of the candidate (61b3cd7).

The interface specification (Resets) now says what the outputs do after
power-up: until a domain's first reset has acted, its handshake outputs keep
their power-up values up to A2 and ``north_axil_reset_n`` up to A3, so
``north_axil_reset_n`` can be low for up to three cycles before its first low
of at least four; the chip must hold both reset pins low from power-up for at
least four cycles and must not act on a transfer made before the first A3.

The first rule written counted from the first edge at which the neighbour
sees its reset low. ``scripts/power_up_probe.py`` on the RTL (reset_clk, 300
random starts and all ones, with that rule as
``runs/probes/neighbour_first_low.patch``) failed it from 11 of 301 starts
(runs/power_up_probe_first_low.txt), each with one transfer counted at edge 3
(A2), which the specification allows. The neighbour raises a ready only at an
edge after one that it spent out of reset, so in each of them
``north_axil_reset_n`` was low at edge 1 (its power-up value, taken for a
reset) and high at edges 2 and 3. These are the 11 starts of the earlier 22
whose transfer was at edge 3; the 11 with a transfer at edge 2 (A1) passed.
So the bench takes as its first reset the first low of ``reset_n`` that lasts
at least four edges, the shortest reset that the specification allows; a
power-up low that ends sooner lasts at most three (edges 1 to 3, when the
synchronizer's three flops start in reset and the output flop low). Until
then the neighbour stays in reset, counts no transfer and checks no master
rule. Nothing else in the bench changed, and no case changed. The whole
diff against release 1.1's bench (``git diff f7ccd44 e99afef -- tb/``)::

    --- a/tb/north_neighbour.sv
    +++ b/tb/north_neighbour.sv
    @@ -46,6 +46,14 @@ module north_neighbour (
       logic [11:0] pending_read_address = 0;
       int          read_delay = 0;
       logic [15:0] random_state = 16'h4A3B;
    +  // Until the first reset has acted, the macro's column-bus outputs and
    +  // reset_n (its north_axil_reset_n) hold their power-up values, which may
    +  // include a low of up to three edges. The first reset is the first low of
    +  // at least four edges, the shortest the interface specification allows
    +  // (Resets). Until it, the neighbour stays in reset, counts no transfer and
    +  // checks no master rule.
    +  int          reset_low_edges = 0;
    +  logic        reset_seen = 0;
     
       logic        next_awready = 0;
       logic        next_wready = 0;
    @@ -110,9 +118,13 @@ module north_neighbour (
     
       always begin
         @(posedge axil_clk);
    +    if (!reset_seen) begin
    +      reset_low_edges = !reset_n ? reset_low_edges + 1 : 0;
    +      reset_seen = reset_low_edges >= 4;
    +    end
     
         // master rules
    -    if (checking && reset_n) begin
    +    if (checking && reset_n && reset_seen) begin
           if (previous_awvalid && !previous_awready && (!awvalid || awaddr != previous_awaddr))
             complain("awvalid or awaddr changed before awready");
           if (previous_wvalid && !previous_wready && (!wvalid || wdata != previous_wdata || wstrb != previous_wstrb))
    @@ -135,7 +147,7 @@ module north_neighbour (
         previous_arready = arready;
         previous_araddr = araddr;
     
    -    if (!reset_n) begin
    +    if (!reset_n || !reset_seen) begin
           address_held = 0;
           data_held = 0;
           write_pending = 0;

With this bench, ``scripts/power_up_probe.py --all --starts 100`` ran every
one of the twelve cases from seeds 1 to 100 and from all ones (1,212 runs):
every run passed, and none had a transfer counted before A3
(runs/power_up_probe_all.txt). The rule leans on the specification's
four-cycle minimum: a case whose first column-bus reset were shorter would
leave the neighbour in reset for good, and its column-bus checks would then
fail, not pass. Every case opens with the bench's reset of 12 ``clk`` cycles
(six ``axil_clk`` cycles).

The check still catches a request made after the first reset: the planted
fault ``north_request_without_south`` (tests/faults/, a ``[[fault]]`` entry
that expects ``bench:run/test=reset_clk`` to fail) makes the column slice
send one north read after each column-bus reset with ``rready`` low. In
``signoff run --only faults`` on the twelfth routed run's build it was caught:
the neighbour's master rule fired first ("rready low while a forwarded read
waits for its response", 22 us), and the case's count check after it ("north
traffic without a request", cycle 24487). A first version of the fault that
raised ``rready`` too was caught earlier, by the bench's south-side check
("read response without a read"), which does not exercise the neighbour, so
the fault leaves ``rready`` low.

Runs of the new bench before the release build, in the twelfth routed run's
build folder with the working tree of e99afef, each with its own ``--out``:
``--only lock,bench,faults,gatesim``: bench 16 of 16, gatesim 24 of 24 on the
twelfth run's netlist (seed 3 of ``reset_clk`` included), faults 3 of 3 (with
the first version of the new fault; ``--only faults`` again with the
committed one: 3 of 3);
``--only coverage,mutants``: coverage 3 of 3, mutants 28 of 30 and 18 of 20,
as before. The reset_clk row left signoff/pending, which is empty.

Thirteenth routed run: the release build
========================================

One ``make signoff THREADS=12`` from a clean checkout of d7bae37 (the bench
of e99afef, and records after it), build/ empty, on the machine of the
twelfth run, started at 01:17 UTC and took 125 minutes: synthesis and
floorplan 1, placement 9, clock tree 3, routing 23, final 1, the ECO stage 46
(stopped on ``u_corner_turn/_0043_`` and then ``u_corner_turn/_0071_``, 0
markers in the third session, as in the eleventh and twelfth runs), GDS and
views 8, ``signoff run`` 24 and the own scripts 10 (minutes from the files'
times). The clock-tree, route and final databases equal the twelfth run's
byte for byte, and every hand-off file has the eleventh run's digest: ECO
database ``97fc5f09d29c``, GDS ``1995fd15ed55``, netlist ``737d678fd5cf``,
the flow's SPEF ``40a5aea49d9d``. The flow did not change, and the bench is
read by sign-off only, so nothing else was expected.

Sign-off ended in **SIGNOFF PASS**: 31 passed (lock, bench 16 of 16, gatesim
24 of 24, faults 3 of 3, rebuilt 9 of 9 and record 29 of 29 among them), not
applicable frozen (nothing frozen), antenna (the kit has no antenna rules)
and levels (no hardened block). ``make`` exited 0. Every own script passed:

    slvt_share: PASS, 779 of 52940 standard cells SLVT (1.5%), limit 35%
    pin_match lef: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    clock_tree slow: PASS, axil_clk 237.2/37.6 ps, clk 319.3/45.8 ps (insertion/skew, limits 350/80 ps, SPEF)
    clock_tree fast: PASS, axil_clk 180.1/41.3 ps, clk 225.4/39.9 ps (insertion/skew, limits 350/80 ps, SPEF)
    xcheck_reset: PASS, 0 of 19 control outputs unknown, ...
    scan_shift: PASS, 8 of 8 chains shift in exactly their length (965/965/965/965/965/965/965/271 flops), ...
    abutted_timing func slow: PASS, northward setup 1213.9, northward hold 232.1, southward setup 1103.6, southward hold 311.0 ps
    abutted_timing func fast: PASS, northward setup 1405.5, northward hold 118.8, southward setup 1401.5, southward hold 157.7 ps
    abutted_timing shift slow: PASS, northward setup 4282.1, northward hold 213.9, southward setup 4285.6, southward hold 311.0 ps
    abutted_timing shift fast: PASS, northward setup 4516.6, northward hold 118.8, southward setup 4583.5, southward hold 157.7 ps
    liberty_arcs: PASS, worst SS 2.1 ps, TT 1.9 ps, FF 1.8 ps, ... (limit 5.0 ps)

Figures from its sign-off, equal to the eleventh run's: setup at SS
+37.7 ps; hold at SS / TT / FF +29.3 / +14.9 / +6.6 ps; ``cell_area_um2``
7,711.7; ``power_mw`` 95.66, of which macros 75.90 and the clock network
5.17 (standard cells 19.76 mW); 52,940 placed cells; IR drop 0.83% (5.8 mV);
clock slew 32.0 ps, port skew 22.4 ps; scan shift setup +3,898.1 ps; lines
99.6%, branches 97.7%; mutants 28 of 30 and 18 of 20. The RTL comparison
notes, as before, that 21 of 23,787 compare points (in ``u_tile_fetch``) rest
on 20,000 random cycles, not on a proof, and the DRC deck ran on 118 of the
die's 588 windows. Hold buffers: 1,072 (``scripts/area_power_breakdown.tcl``
on this run's ECO database). The record check passed on runs/signoff.csv, so
no figure moved and ``--record`` was not run.

``signoff run --release -j 6 --out build/signoff/release`` on the same build,
started beside the ``make signoff`` once its views were written (03:03 to
03:49 UTC), ended in **SIGNOFF PASS**: 31 passed, faults 11 of 11 (the
release faults and ``north_request_without_south``), record 29 of 29, not
applicable frozen, antenna and levels; signoff/pending is empty. Release 1.2
is declared at d7bae37.
