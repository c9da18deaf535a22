=====================================
Release 1.4: netlist revision 0x02
=====================================

Release 1.4 is a new layout from RTL. Its RTL holds functional ECO 1 (bit 1
of ``COUNTER_CLEAR`` clears ``FRAME_SYNC_COUNT``) and mends two faults of
revision 0x01, and ``ID`` reads 0x4D450102. The floorplan, pins, power grid,
constraints and flow scripts are release 1.3's, and the abstract LEF is equal
to release 1.2's.

Faults of revision 0x01
-----------------------

``LINE_ERROR_COUNT`` counted one for a beat that damages two frames. A first
beat with both ``pyr_tuser`` and ``pyr_tlast``, inside a frame or after a frame
that stopped before its 224th line, ends the frame so far and damages the new
one at once, and the interface specification counts each damaged frame. In
``pyramid_writer`` the damage was one bit per beat,
``consume & (in_user & frame_active | beat_bad)``, and ``control_regs`` added
one per pulse. Five beats of a frame followed by such a beat read 1 instead of 2.

``STATUS.busy`` fell only after the transfer of the record of tile 58, because
``tile_sequencer`` cleared it on ``sent_last`` from ``vector_out``. With
``vec_tready`` low, ``STATUS`` read 0x0000000B through the whole stall, also
long after all records had been produced, against the rule that busy falls
before hold-off ends.

Mend
----

* ``pyramid_writer``: ``line_error`` is 2 bits wide and carries the number of
  frames that the beat damages,
  ``consume ? 2'(in_user & frame_active) + 2'(beat_bad) : 2'd0``, through the
  existing event register (one flop more).
* ``control_regs``: ``LINE_ERROR_COUNT`` adds that number, also in the cycle
  in which a clear acts, where it loads it.
* ``tile_sequencer``: busy clears on ``push && last``, when the record of tile
  58 enters the vector queue. Hold-off still ends on ``estimate_done``, one
  edge after that record's transfer.

The counter's adder gains a carry input at bit 1 and its event register a
flop, so the change was made as a new run of the flow from RTL rather than as
an ECO on release 1.3's database. The scripts and patch of functional ECO 1
(eco/eco1.patch, flow/eco1.tcl, signoff/motion_estimator_eco1.toml,
tests/faults/eco1_release_control_regs.patch, views/eco1) are no longer used
by the build or CI, and run at commit 7dd87a9.

Bench
-----

Two tests were written from the interface specification by an author other
than the RTL's:

* ``double_damage`` sends a first beat with ``pyr_tuser`` and ``pyr_tlast``
  after frames of 5, 1, 16, 1,000 and 2,687 beats, after a frame stopped at
  line 150 and a 300-cycle gap, and checks that ``LINE_ERROR_COUNT`` rises by 2
  each time (9 cycles after the beat), that a damaged frame is counted once
  whatever follows it, and that such a beat swept over 40 offsets across a
  ``COUNTER_CLEAR`` reads 0 or 2, never 1.
* ``busy_stall`` runs the workload case's frames with ``vec_tready`` low from
  record 54 for 65,000 cycles, then from record 58 for 4,000 cycles, and reads
  ``STATUS`` about every 260 cycles. Busy must be 1 while at most 53 records
  have been sent, 0 from 4 x 6,500 + 8 cycles after record 54 shows (the tile
  limit) or 8 cycles after record 58 shows, and hold-off must stay 1 until
  record 58's transfer.

The sign-off command allows 12 bench runs, so ``+test=`` now takes a list, and
each later test of a run starts after a ``clk`` reset. The runs ``faint`` and
``threshold_edge`` became ``faint,busy_stall`` and
``double_damage,threshold_edge``. No existing check moved. The check "STATUS
busy and hold-off" of ``backpressure`` reads before any record has been sent,
where busy stays 1 under the new rule too.

The faults ``single_count_per_beat`` and ``busy_until_transfer`` in
signoff/motion_estimator.toml are the exact reverse of the two mends, that is
revision 0x01's RTL in these modules. On them the bench gave::

  BENCH FAIL double_damage cycle 45: LINE_ERROR_COUNT after a first beat with tuser and tlast
    after beat 4 of a frame read at 018: 00000001 response 0, expected 00000002
  BENCH FAIL busy_stall cycle 790985: estimation 2: busy 1 while record 58 waits in 150 of 150
    reads, first 0000000f at cycle 751975 with 54 records sent
  BENCH FAIL busy_stall cycle 1167741: estimation 3: busy 1 while record 58 waits in 15 of 15
    reads, first 0000000b at cycle 1163831 with 58 records sent

The unit benches of ``pyramid_writer``, ``control_regs`` and ``column_slice``
take the 2-bit ``line_error``. Those of ``control_regs`` and ``column_slice``
also expected ``ID`` 0x4D450100 and a ``COUNTER_CLEAR`` that leaves
``FRAME_SYNC_COUNT`` alone, and failed on revision 0x01 for that reason. All
three pass with seeds 1 and 2.

Sign-off bars
-------------

* The locked limits now hold ``ir_drop_pct = 1.5``, the macro's share of the
  3% per rail, in place of 3.
* ``scripts/output_registers.py`` traces every output bit of the final
  netlist back through buffers and inverters and fails unless it reaches a
  flop. It runs in ``make signoff``, and the fault ``gate_after_output_flop``
  (an AND2 after the ``south_axil_awready`` flop) makes it report 152 of 153.
  On the pre-scan synthesized netlist, flattened, it failed on the 8 tied
  ``north_scan_out`` bits.
* ``scripts/xcheck_reset.py`` ran ``axil_clk`` with its rising edges on the
  falling edges of ``clk``, sampled on ``clk``'s falling edge, where the
  ``axil_clk`` flops update, and its 0.4545 ns half period rounded to 455 ps at
  1 ps resolution, so ``clk`` drifted 1 ps a cycle. It now makes both clocks
  in one process, with every ``axil_clk`` rising edge on a ``clk`` rising
  edge, samples a quarter ``clk`` period after each rising edge, and counts
  the window from A3 (``clk`` edge 7) to B36 (``clk`` edge 89). It still fails
  on ``unreset_write_hold`` with "1 of 19 control outputs unknown".

Fifteenth routed run: the layout build
--------------------------------------

``make views THREADS=12`` from a clean clone of 90bd757, with build/ empty, ran
from 18:13 to 19:50 UTC (97 minutes) on a new machine of 15 cores and 47 GB.
Timing met at every stage of the flow:

=========  ==================  =================
stage      worst setup at SS   worst hold at FF
=========  ==================  =================
cts        +13.5 ps            +4.8 ps
route      +22.1 ps            -3.4 ps
eco        (not reported)      +7.1 ps
=========  ==================  =================

The ECO stage's first session stopped on a pin without an access point::

  eco: router stopped on u_control_regs/frame_sync_count\[5\]$_SDFFE_PP0P_/SI,
    net u_control_regs/_0037_ listed in build/motion_estimator/reports/eco_reroute_nets.txt

and its second session, which destroys that net's wires too, ended with 0
router markers, 56 cells added, no slew or capacitance miss and a worst hold of
+7.07 ps. The abstract LEF came out equal to the committed one, which is
release 1.2's.

At 3ed415d, ``signoff run`` of the logic, layout, decks, timing and project
checks passed every check it ran except three: rebuilt (the clone still held
revision 0x01's views), and goals and record, whose figures come from the
bench, which that run left out. Setup at SS, TT and FF is +36.5, +98.9 and
+122.6 ps, hold +23.7, +14.2 and +7.1 ps. Every own script passed on it:

.. code-block:: text

  clock_tree slow: PASS, axil_clk 227.0/32.2 ps, clk 334.5/48.3 ps (insertion/skew, limits 350/80 ps, SPEF)
  clock_tree fast: PASS, axil_clk 171.3/34.7 ps, clk 238.8/46.0 ps (insertion/skew, limits 350/80 ps, SPEF)
  xcheck_reset: PASS, 0 of 19 control outputs unknown, sampled in 82 clk cycles from axil_clk edge A3 to B36
  scan_shift: PASS, 8 of 8 chains shift in exactly their length (965/965/965/965/965/965/966/271 flops)
  output_registers: PASS, 153 of 153 output bits from a flop
  abutted_timing func fast: PASS, northward setup 1394.6, northward hold 102.9, southward setup 1386.2,
    southward hold 159.3 ps (118 seam nets stitched)
  liberty_arcs: PASS, worst SS 2.1 ps, TT 2.0 ps, FF 1.9 ps

The static drop on VDD is 8.25 mV (1.18%), against 5.8 mV (0.83%) in release
1.3, at the same power (95.66 mW). Its worst node is a row segment at x = 79 um,
y = 333 um that starts at the edge of the reference-spectrum SRAM and holds
two clock buffers side by side (``clkbuf_3_5_0_clk_trunk_regs`` and the SRAM's
clock feed buffer), so the drop is local to that placement. It meets the
macro's 1.5%. VSS drops 5.4 mV (0.77%).

``signoff run --record`` of the main layout and timing figures at 3200670
wrote runs/signoff.csv, since the record check compares with it.

Sixteenth routed run: the release build
---------------------------------------

One ``make signoff THREADS=12`` from a clean clone of 3ed415d, with build/
empty, started at 19:52 UTC beside the fifteenth run's sign-off. The clone was
fast-forwarded to 3200670 and fb8c046 while the flow ran, and to 261633c
during the sign-off. These commits change the bench, design.json's runs, the
faults, the committed views and runs/signoff.csv, which the sign-off reads,
and documents. No stage of the flow reads them, so the build is one of
261633c.

Its databases equal the fifteenth run's: route f9c636e163bb, ECO database
32555e8cc3fd, GDS d685a8b11680, netlist f136674c43b8, the flow's SPEF
0e230ff4b7ea (sha256, first 12 hex digits). The sign-off ended in SIGNOFF
PASS (31 passed, the record check included; not applicable: frozen, antenna,
levels), every own script passed with the fifteenth run's figures, and
``make`` exited 0 after 151 minutes (19:52 to 22:23 UTC), with the fifteenth
run's sign-off, CI and the release bars running beside it. Release 1.4 is
declared at 261633c.

Release bars
~~~~~~~~~~~~

``signoff run --release -j 6`` on the fifteenth run's build, whose databases
equal the release build's, passed every check but record at 3200670 (30
passed; faults 14 of 14; gate-level simulation 24 of 24, the new runs
included, on the synthesized and the final netlist). Record failed because
runs/signoff.csv had no row ``bench_frame_sync_clear_edges`` for
motion_estimator, a figure that only release 1.3's configuration had
recorded. A bench run with ``--record`` added it (261633c). Run again at
261633c on the same build, ``signoff run --release -j 5`` ended in SIGNOFF
PASS (31 passed; faults 14 of 14; not applicable: frozen, antenna, levels) in
80 minutes, beside CI. signoff/pending is empty.

CI (``.ci/run`` from a clean clone with an empty HOME) passed 4 of 4 steps in
863 s on 3200670, with the release build routing beside it, and in 963 s on
e73da9b, beside the release bars.

Before and after
~~~~~~~~~~~~~~~~

========================================  ======================  ======================
figure                                    release 1.3             release 1.4
========================================  ======================  ======================
setup at SS, TT, FF (ps)                  +37.5, +99.5, +132.0    +36.5, +98.9, +122.6
hold at SS, TT, FF (ps)                   +29.3, +15.1, +6.7      +23.7, +14.2, +7.1
clk insertion and skew at SS (ps)         319.1, 45.9             334.5, 48.3
axil_clk insertion and skew at SS (ps)    237.4, 36.7             227.0, 32.2
port-register skew (ps, limit 30)         22.5                    29.0
cells synthesized, placed                 52,631, 52,951          52,695, 53,324
SLVT share                                1.5%                    2.0%
power (mW)                                95.66                   95.66
static IR drop, VDD                       0.83% (limit 3%)        1.18% (limit 1.5%)
seam hold, worst (ps)                     118.4                   102.9
========================================  ======================  ======================

Open and weaknesses
-------------------

* The new tests were run on revision 0x01's RTL in these two modules (the
  faults), not on release 1.3's final netlist, which this machine does not
  hold. Rebuilding it takes one ``make signoff`` at 7dd87a9 (205 minutes).
* ``busy_stall`` cannot see when record 58 enters the queue. In the first
  stall it checks busy only from 4 x 6,500 + 8 cycles after record 54 shows,
  so a busy that falls too early, once record 53 has been sent, is not caught,
  and ``STATUS`` is read about every 260 cycles.
* The cycle in which a ``COUNTER_CLEAR`` acts is not visible at the ports, so
  ``double_damage`` checks only that a beat across a clear reads 0 or 2.
* The bench marks a ``WAIT_COUNT`` event for a beat offered in the cycle
  after a frame's last beat, where ``pyr_tready`` may still be high and the
  interface specification now counts nothing. No run offers a beat only in
  that cycle, so this model error is not exercised.
* ``faint`` now runs with ``busy_stall`` and prints no tile or frame figures.
  The sweep in ``double_damage`` repeats the shape of the one in ``counters``.
* The port-register skew is 29.0 ps against the 30 ps limit, and the clk
  insertion at SS 334.5 ps against 350 ps, both nearer their limits than in
  release 1.3.
* Unchanged from earlier releases: 21 of 23,790 RTL compare points rest on
  random cycles, DRC ran on 118 of 588 windows, the mutant survivors 92
  (``tile_fetch``) and 100 (``corner_turn``) of the control draw have not been
  examined, and the bench's first-reset rule rests on the four-cycle minimum
  reset.
* The change was not given a design review of its own. It corrects behaviour
  against the interface specification and leaves the units, memories, clocks
  and floorplan as they were.
