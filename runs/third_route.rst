=======================================
Third routed run: the reworked clock tree
=======================================

The third run took the placed design of the second run through the reworked
``flow/cts.tcl`` (see :doc:`clock_tree`), routing and the final stage. The
router ended at 0 markers, and the flow's own report gave +12.2 ps setup and
+10.0 ps hold with 57,885 cells.

Its first sign-off run stopped in the logic checks, in the same way as the
first routed run: the new delay buffers of the tree and their output nets
shared names (``clkdelay_N``), which sign-off's netlist reader rejects and
its extractor leaves without parasitics::

    ERROR rtl   yosys exited with 1: final.v:62409: ERROR: Cannot add cell
                `\clkdelay_0' because a signal with the same name was already created
    FAIL  parasitics  55 of 59829 loaded nets have no or partial parasitics: clkdelay_9, ...

The final stage now renames any net that shares its name with an instance
(55 nets here), so the cause is removed for every tree, not only this one. The
final stage and the GDS were redone from the same routed database.

``signoff run signoff/motion_estimator.toml -j 12``::

    25 passed: lock, placement, size, structure, grid, crossings, design, equiv,
    macros, parasitics, bench, corners, coverage, lvs, constrained, exceptions,
    sdc, rtl, routing, power, ir, gatesim, drc, mutants, goals
    OPEN  slack   hold/func/FF: -0.014401 ns, south_scan_in[0] to
                  u_pyramid_writer/ce_q[0]$_SDFF_PP0_/SI; 2 of 16074 endpoints miss
    FAIL  clocks  slew/func/TT: 73.642 ps (at most 60), u_pyramid_writer/ce_q[2]$_SDFF_PP0_/CLK;
                  1 of 7034 pins over
    figures: setup_slack_ns=0.031515 hold_slack_ns=-0.014401 clock_latency_ns=0.2746
             clock_skew_ns=0.05725 port_skew_ns=0.02482 clock_slew_ps=73.642
             ir_drop_pct=1.194 power_mw=102.82 placed_cells=57891

The clocks and electrical checks also failed on two pending rows under which
nothing failed any more (port-register skew and signal slew now pass), and
those rows were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - second route
     - third route
   * - setup slack at SS (ps)
     - +15.6
     - +31.5
   * - worst hold at FF (ps), endpoints
     - -11.7, 3
     - -14.4, 2
   * - clk insertion / skew at SS (ps), scripts/clock_tree.tcl
     - 532.5 / 169.3
     - 328.0 / 61.3
   * - axil_clk insertion / skew at SS (ps)
     - 290.2 / 83.5
     - 248.9 / 49.5
   * - clock slew at TT, pins over 60 ps
     - 12 (worst 144 ps)
     - 1 (73.6 ps)
   * - port-register skew (ps, 45 allowed)
     - 76.4
     - 24.8
   * - signal slew, pins over 320 ps
     - 78
     - 0
   * - placed cells
     - 59,225
     - 57,891
   * - IR drop
     - 0.79%
     - 1.19%

The two hold misses are the scan-in ports of chains 0 and 2 into the first
flop of their chain, whose clock now arrives later than the mean arrival that
the port budget counts from. A trial repair round on a copy of this database
(``flow/eco.tcl`` with a 3 ps hold margin and sign-off's parasitics) found 6
hold endpoints, inserted 10 hold buffers and 1 slew buffer, and routed 22 nets
again. Its detailed routing stood at 108 markers in the first pass when it was
stopped to free the cores for the recorded sign-off run, so it was not
adopted, and nothing of it was checked.

The project's own checks on this database::

    clock_tree slow: PASS, axil_clk 248.9/49.5 ps, clk 328.0/61.3 ps (insertion/skew, limits 350/80 ps, SPEF)
    clock_tree fast: PASS, axil_clk 193.7/46.6 ps, clk 235.3/51.2 ps
    scan_shift: PASS, 8 of 8 chains shift in exactly their length (965 x 7 and 271 flops)
    pin_match lef: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    slvt_share: PASS, 1218 of 57891 standard cells SLVT (2.1%), limit 35%
    abutted_timing func slow: PASS, northward setup 1125.0, northward hold 207.0,
                  southward setup 1092.1, southward hold 322.4 ps (118 seam nets stitched)
    abutted_timing func fast: PASS, northward setup 1361.1, northward hold 101.7,
                  southward setup 1407.2, southward hold 157.2 ps
    liberty_arcs: FAIL, worst SS 34.2 ps, TT 26.2 ps, FF 21.7 ps, at SS rising_edge fall of
                  south_axil_awready to axil_clk: view 557.0 ps, design 522.7 ps early
                  (early clock to output 34.2 ps, the rest 2.2 ps)

The abutted run in shift mode was not run.

A second whole run on the same database, ``signoff run
signoff/motion_estimator.toml -j 12 --record``, passed 26 checks (electrical
now among them), left slack and clocks open as above, and wrote the main
figures to ``runs/signoff.csv``, which the record check compares with from
then on. Its record check failed only on the pending row for the missing
record, which was then removed.
