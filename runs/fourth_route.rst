==========================================================
Fourth routed run: port budgets, branch sinks and the ECO stage
==========================================================

The fourth run took the fixed outline through the changed clock tree, routing
and final stages and the first version of the ECO stage, in the working build
at eight threads (``make gds THREADS=8``; the RTL was the third run's: the
assertion gating came later). It was judged by a whole ``signoff run -j 4``
(54.5 minutes) and the project's own checks.

Diagnosis of the port hold misses
---------------------------------

The port budgets count from the register at the mean clock arrival, which the
constraints pick when they are read. The route stage read them before any
wire was estimated, so its repair timed the scan-in ports from a register that
was no longer at the mean. The route, clock-tree and final stages now read the
constraints again once the wires are estimated or extracted.

That alone did not close the two paths: the final report of this run, on the
extracted SPEF, still read -16.2 ps at FF on ``south_scan_in[0]`` to
``u_pyramid_writer/ce_q[0]``. On that path the placement estimate gives the
115 um wire from the port buffer 45.6 ps where the extraction gives 25.0 ps,
and the capture clock 233.4 ps where the extraction gives 216.3 ps: the
estimate makes hold on long nets look 36 ps better than it is. The global-route
estimate of the route stage errs the same way (+10.0 ps reported there). Hold
on such nets is therefore repaired in the ECO stage, on the extraction.

Clock slew
----------

The pin over the 60 ps limit in the third run (73.6 ps at TT) was the only
sink on a branch net that feeds eleven leaf buffers (``clknet_4_11_0``). The
tree stage now gives every sink on a net that feeds the tree's own buffers or
gates a buffer of its own. Sign-off: worst clock pin 18.8 ps at TT, 0 of 7,034
pins over.

ECO stage
---------

``flow/eco.tcl`` on the final database with its extraction::

    eco: before the round
    worst slack max 33.7
    worst slack min -16.2
    [INFO RSZ-0046] Found 107 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 120 hold buffers.
    eco: ... 234 nets routed again
    [ERROR DRT-1231] Pin u_tile_fetch/queue_q\[17\]$_DFFE_PP_/SE does not have access point
    eco: detailed routing stopped (DRT-1231); every signal net is routed again
    [INFO DRT-0199]   Number of violations = 131.

The router stopped in its third iteration on a pin of an untouched flop. The
first version of the stage then destroyed every signal wire and routed again
along the kept guides, which left 131 router markers (120 metal spacing,
8 shorts, 3 end-of-line keep-outs), most of them between clock nets and the
rails. The stage now destroys only the wires of the named pin's net and starts
again (up to five times), with a second pass if markers remain; this version
was not run on this database. Sign-off's own checks of this layout found no
fault: DRC (258 rules) 0 violations, routing 0 opens and 0 shorts.

Sign-off
--------

``signoff run signoff/motion_estimator.toml -j 4 --out build/signoff/trial4``::

    SIGNOFF FAIL motion_estimator (not signed off): 27 passed; failed: slack,
      clocks, rebuilt, record; not applicable: frozen, antenna, levels
    FAIL  slack   fail pending/hold/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks  fail pending/slew/*: nothing fails under the pending row ...: remove the row

Slack and clocks failed only on their pending rows, under which nothing failed
any more; the rows were removed. ``rebuilt`` failed because no views were
built for this database, and ``record`` on the moved slacks and the new
``die_aspect`` figure. ``runs/signoff.csv`` then took this run's slack and
area figures from ``--record`` runs of the slack and placement checks;
``die_aspect`` is written only by a whole recorded run.

.. list-table::
   :header-rows: 1

   * - figure
     - third route
     - fourth route
   * - setup slack at SS (ps)
     - +31.5
     - +3.1 (``south_scan_in[0]`` to ``ce_q[0]``/SI, the port path that the hold buffers lengthened)
   * - hold slack (ps)
     - -14.4 at FF, 2 endpoints
     - +4.8 at FF, +15.0 at SS
   * - clock slew at TT (ps)
     - 73.6, 1 pin over
     - 18.8, 0 over
   * - clk insertion / skew at SS (ps), scripts/clock_tree.tcl
     - 328.0 / 61.3
     - 321.0 / 53.4
   * - axil_clk insertion / skew at SS (ps)
     - 248.9 / 49.5
     - 248.8 / 49.0
   * - at FF, clk and axil_clk (ps)
     - 235.3 / 51.2, 193.7 / 46.6
     - 229.1 / 44.3, 193.6 / 46.0
   * - port-register skew (ps)
     - 24.8
     - 25.1
   * - IR drop, VDD / VSS
     - 1.19%
     - 0.98% / 1.19%
   * - power at TT (mW)
     - 102.8
     - 102.8
   * - placed cells
     - 57,891
     - 57,920

The project's own checks on this database::

    slvt_share: PASS, 1219 of 57920 standard cells SLVT (2.1%), limit 35%
    clock_tree slow: PASS, axil_clk 248.8/49.0 ps, clk 321.0/53.4 ps (insertion/skew, limits 350/80 ps, SPEF)
    clock_tree fast: PASS, axil_clk 193.6/46.0 ps, clk 229.1/44.3 ps
    scan_shift: PASS, 8 of 8 chains shift in exactly their length, 7026 of 7026 scan flops on chains
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    abutted_timing func slow: PASS, northward setup 1129.1, northward hold 222.3, southward setup 1145.7, southward hold 288.5 ps
    abutted_timing func fast: PASS, northward setup 1362.4, northward hold 117.4, southward setup 1424.4, southward hold 137.6 ps
    abutted_timing shift slow: PASS, northward setup 4160.3, northward hold 119.0, southward setup 4327.7, southward hold 288.5 ps
    abutted_timing shift fast: PASS, northward setup 4453.8, northward hold 73.0, southward setup 4606.4, southward hold 137.6 ps

Not run on this database: the views (and so pin_match on the LEF and the
Liberty arcs) and the faults at release. The Liberty arc check passed on the
third routed database's views (SS 2.2, TT 2.0, FF 1.9 ps worst).
