=======================================================================
Sixth routed run: one ``make signoff`` from a clean checkout of fc64e59
=======================================================================

This is the run that release 1.0 is built from. Its build is the one that
``signoff run --record`` and ``signoff run --release`` judged (below).

What ran
--------

A clean clone of commit fc64e59, with no build folder, ran
``make signoff THREADS=7`` as one command on a 15-core, 47 GB machine (20:35
to 23:21 UTC, 166 minutes; ``make`` exited 0). The test command of CI ran
beside its synthesis and placement, and the router probes below beside its
sign-off run and own scripts; nothing beside it ran a router while its route
and ECO stages ran.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - from the stage's report
   * - synthesis, floorplan
     - 2
     - 52,649 cells
   * - placement
     - 8
     - 51,088 cells, 7,457.9 um2
   * - clock tree
     - 2.5
     - 57,545 cells, 8,245.1 um2
   * - routing (detailed routing to 0 markers)
     - 43.5
     - 57,924 cells, 8,273.0 um2; the flow's last slack +6.2 ps setup, +10.0 ps hold
   * - final
     - 1
     -
   * - ECO
     - 56.5
     - 135 cells added, 272 nets routed again; 58,059 cells, 8,283.2 um2
   * - GDS
     - 0.2
     -
   * - views (one session a corner, then the SDC per mode)
     - 10
     -
   * - ``signoff run signoff/motion_estimator.toml -j 7``
     - 31
     - SIGNOFF PASS
   * - own scripts
     - 11
     - all PASS

Between fc64e59 and the build of the fifth routed run (runs/fifth_route.rst)
only ``scripts/flat_names.py`` and the records differ, so every flow input is
the same. The placed and clock-tree databases have the sha256 that the fifth
run's pictures name (``b7a53e30f39f``, ``b8316bfb4f34``), the ECO log repeats
the fifth run's line for line in its counts, and every figure below equals the
fifth run's. Detailed routing repeats at seven threads.

ECO stage
---------

``build/motion_estimator/logs/eco.log``::

    eco: 135 cells added, 272 nets routed again
    [ERROR DRT-1231] Pin u_fft_engine/g_stage\[3\].u_stage.g_octant.u_multiplier.g_lane\[0\].imaginary_source_q\[2\]$_DFF_P_/SI does not have access point
    eco: attempt 1 stopped on ...; net u_fft_engine/_01704_ is routed again
    eco: 155 router markers
    eco:   103 Metal Spacing on M2
    eco:   43 Metal Spacing on M1
    eco:   6 Short on M2
    eco:   2 Metal Spacing on M3
    eco:   1 Short on M3
    eco: 58059 cells, 8283.2 um2, SLVT 2.2%, 7026 scan flops, 14 clock gates
    eco: after the round, 0 slew or capacitance misses, worst hold 4.330369413702494

No second round was asked for. The second routing attempt began with 155
markers in its first iteration and ended with the same 155.

Router markers, probed on the saved database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO router's markers sit where root clock nets (``clk_trunk``,
``clknet_0_*``, which carry the tree's non-default rule) meet the VDD and VSS
rails on M1 and M2, in boxes of about 36 x 18 nm, and seven are shorts between
an old net and a new hold-buffer net on M2 and M3. A probe outside the flow
(``drt::check_drc`` in a fresh OpenROAD session on the saved ``eco.odb``, four
threads; ``runs/probes/router_check.tcl`` does the same with ``BOX`` and
``NO_NDR``) read three 20 um boxes around such markers, at (57.9, 289.2),
(73.6, 227.6) and (26.4 to 35.4, 194 to 218) um:

.. list-table::
   :header-rows: 1

   * - box
     - ECO router's markers inside
     - fresh check: markers
     - of them naming a clock net or a rail
   * - 47.9 to 67.9, 279.2 to 299.2
     - clock against VDD on M1 and M2
     - 15
     - 0
   * - 63.5 to 83.5, 217.5 to 237.5
     - clock against VDD on M1 and M2
     - 19
     - 0
   * - 24.4 to 44.4, 191.9 to 221.9
     - clock against VDD, VSS and signal nets on M2
     - 32
     - 0

The fresh check's markers each name one net, lie on the box's edge and are
Metal Spacing or Lef58EolKeepOut on M2: wires cut by the box. Taking the
non-default rule off all 50 nets that carry it, before or after the first
check, gave the same counts. So the saved wires do not show the ECO router's clock and rail markers to a
fresh router check in these boxes.

The same check over the whole die (``runs/probes/router_check.tcl`` with no box, seven
threads, run alone after the sign-off runs: 2 min 52 s, 39.7 GB at its peak;
beside the sign-off runs it passed 31 GB and was stopped) read:

.. list-table::
   :header-rows: 1

   * - database
     - router in its own session
     - fresh check, whole die
     - by type
   * - ``route.odb`` (route stage)
     - 0
     - 645
     - 446 Lef58EolKeepOut, 120 Metal Spacing, 42 Lef58SpacingEndOfLine, 27 Corner Spacing, 8 Min Width, 2 Short
   * - ``eco.odb`` (ECO stage)
     - 155
     - 641
     - 442 Lef58EolKeepOut, 119 Metal Spacing, 41 Lef58SpacingEndOfLine, 28 Corner Spacing, 9 Min Width, 2 Short

637 markers are in both reports. None names VDD or VSS; 39 name a clock net
in each. The ECO removed 8 and added 4, all four at (98.7, 315.2) um on M3
beside the hold-buffer net ``net14330`` (end-of-line keep-out, corner spacing,
and the minimum width of an 18 x 9 nm piece). Sign-off's DRC deck ran a window
over that spot (its M3 spans 97.1 to 108.0 um in x and 234.8 to 335.4 um in
y) and marked nothing there outside the 15 rules that stock blocks break. The
two shorts, in both databases, are on M4 between ``bank_rdata[642]`` and
``net5877`` and the SRAM ``u_pyramid_0_bank_2``'s own shapes at x = 34.3 um;
sign-off's routing (0 shorts) and LVS checks pass, and they take the SRAMs as
their LEF pins.

So the router's count depends on the session that holds the wires: 0 in the
route stage's session, 155 in the ECO's, and about 640 in a fresh one on
either database. The target of 0 router markers is judged by the ECO
session's count, and in this run it is not met; the experiment below found
the cause.

ECO experiment on this run's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second routing attempt begins with its markers already in place. To test
whether the attempt after DRT-1231 makes them, the ECO stage of fc64e59 ran
once more on this build's ``final.odb`` and ``final.spef`` in a scratch
folder, with one change: the wires of ``u_fft_engine/_01704_``, the net that
the router had stopped on, were destroyed before the first attempt (seven
threads, 31 min 40 s, 28.1 GB at its peak)::

    eco: 135 cells added, 272 nets routed again
    [INFO DRT-0199]   Number of violations = 526.
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers
    eco: 58059 cells, 8283.2 um2, SLVT 2.2%, 7026 scan flops, 14 clock gates
    eco: after the round, 0 slew or capacitance misses, worst hold 4.330369413702494

The router did not stop, passed the iteration where it had stopped before,
and ended at 0 markers with the same cells and the same worst hold in the
flow's timing (setup 25.7 ps). So the 155 markers come from routing again in
the session whose first attempt stopped. Commit 5124344 puts that net into
``eco_reroute_nets`` (``flow/settings/eco.tcl``); the seventh routed run
(runs/seventh_route.rst) builds with it.

Sign-off
--------

``signoff run signoff/motion_estimator.toml -j 7`` in the same
``make signoff``::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         [the locked folder beside the clone was absent; nothing compared]
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  crossings    4 of 4 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 299 s
    PASS  exceptions   3 of 3 items passed, 299 s
    PASS  sdc          21 of 21 items passed, 300 s
    PASS  macros       11 of 11 items passed, 520 s
    PASS  bench        16 of 16 items passed, 874 s
    PASS  rtl          7 of 7 items passed, 964 s
    PASS  coverage     3 of 3 items passed, 1130 s
    PASS  routing      6 of 6 items passed, 1190 s
    PASS  power        4 of 4 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  gatesim      24 of 24 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  mutants      2 of 2 items passed, 1840 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 42 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS motion_estimator: 30 passed; not applicable: lock, frozen, antenna, levels

Sign-off's DRC deck runs on 118 of the die's 588 windows, drawn by a seed.
After the release run, ``signoff run signoff/motion_estimator.toml --only drc
--seed N -j 7`` on this build drew four more sets (N = 2 to 5, each in its own
``--out``): each passed, 0 violations outside the stock rules (36,679 stock
markers with seed 2), in 10 to 11 minutes each. With the default draw that
makes 590 window draws; a window can be drawn more than once, and which of
the 588 windows ran was not counted.

The lock check found no locked folder beside the clean clone and read not
applicable (its line above is shortened from the tool's); for the record and release runs below, a link to the locked folder
was made beside the clone, and both judged and passed it.
The committed views equalled the rebuilt ones (``rebuilt``, 9 of 9), and the
figures lay within 2% of ``runs/signoff.csv`` (``record``, 29 of 29).

Figures (report.json): setup +25.4 ps (func, SS), hold +4.0 ps (FF), +13.5 ps
(SS); shift setup +3,855.5 ps (SS); clock latency 275.9 ps mean arrival at SS,
skew 65.5 ps, clock slew at TT 20.5 ps, port skew 28.7 ps; power 103.2 mW;
static IR drop 1.28% (8.94 mV) on VDD; 58,065 placed cells, 8,283.5 um2,
utilization 53.8%; wire 539,675 um, 551,018 vias; die 136.8 x 410.4 um
(56,142.7 um2, aspect 3.00); DRC 0; bench tile 6,352 cycles, frame 370,019;
lines 99.6%, branches 97.7%; mutants 93.3% (28 of 30), control 90% (18 of 20).

Own scripts in the same ``make signoff``, all PASS::

    slvt_share: PASS, 1276 of 58065 standard cells SLVT (2.2%), limit 35%
    pin_match lef: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    clock_tree slow: PASS, axil_clk 251.9/45.4 ps, clk 344.3/68.6 ps (insertion/skew, limits 350/80 ps, SPEF)
    clock_tree fast: PASS, axil_clk 185.6/37.1 ps, clk 244.1/49.6 ps (insertion/skew, limits 350/80 ps, SPEF)
    xcheck_reset: PASS, 0 of 19 control outputs unknown
    scan_shift: PASS, 8 of 8 chains shift in exactly their length (965/965/965/965/965/965/965/271 flops), 7026 of 7026 scan flops on chains
    abutted_timing func slow: PASS, northward setup 1179.5, northward hold 185.5, southward setup 1119.2, southward hold 298.5 ps
    abutted_timing func fast: PASS, northward setup 1400.1, northward hold 94.9, southward setup 1389.2, southward hold 144.3 ps
    abutted_timing shift slow: PASS, northward setup 4290.3, northward hold 122.6, southward setup 4301.2, southward hold 298.5 ps
    abutted_timing shift fast: PASS, northward setup 4544.0, northward hold 76.6, southward setup 4571.2, southward hold 144.3 ps
    liberty_arcs: PASS, worst SS 2.1 ps, TT 1.9 ps, FF 1.9 ps (limit 5.0 ps)

``make signoff`` exited 0.

Record run
----------

``signoff run signoff/motion_estimator.toml -j 7 --record --out
build/signoff/record`` on the same build (23:22 to 23:55 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  faults       2 of 2 items passed, 44 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, antenna, levels, record

It wrote ``runs/signoff.csv`` byte for byte as committed from the fifth routed
run's record run: ``git status`` showed no change.

Release run
-----------

``signoff run signoff/motion_estimator.toml -j 7 --release --out
build/signoff/release`` on the same build, beside the record run (23:22 to
00:05 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  corners      11 of 11 items passed, 139 s
    PASS  crossings    4 of 4 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 203 s
    PASS  clocks       16 of 16 items passed, 368 s
    PASS  constrained  19 of 19 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  sdc          21 of 21 items passed, 369 s
    PASS  macros       11 of 11 items passed, 450 s
    PASS  bench        16 of 16 items passed, 486 s
    PASS  coverage     3 of 3 items passed, 616 s
    PASS  routing      6 of 6 items passed, 724 s
    PASS  power        4 of 4 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  gatesim      24 of 24 items passed, 1531 s
    PASS  rtl          7 of 7 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 1929 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 640 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS motion_estimator: 31 passed; not applicable: frozen, antenna, levels

All ten faults were caught, the abutted-timing fault among them, so release
1.0 is declared at commit fc64e59.

Pictures
--------

``make pictures THREADS=2 RUN="sixth route (fc64e59)"`` drew the README
picture (byte for byte the fifth run's), the layout by unit
(``runs/images/layout_by_unit.png``, 881 x 985 px, eco.gds sha256
95806e2b9fbb) and the DR-8 maps (runs/dr8_maps.rst) from this build.

Worst paths
-----------

``make excerpts`` on this run's sign-off timing reports (func and shift); the
tables equal the fifth routed run's line for line:

.. list-table:: Worst 10 setup paths at SS (func, shift)
   :header-rows: 1

   * - slack (ps)
     - mode
     - corner
     - group
     - startpoint
     - endpoint
   * - +25.4
     - func
     - SS
     - clk
     - ``south_scan_in[3]``
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/even_q[6]$_DFF_P_``
   * - +37.7
     - func
     - SS
     - clk
     - ``south_scan_in[5]``
     - ``u_tile_fetch/u_hann_window/g_lane[0].pixel_q[0]$_DFF_P_``
   * - +41.0
     - func
     - SS
     - clk
     - ``south_scan_in[4]``
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/even_q[86]$_DFF_P_``
   * - +42.0
     - func
     - SS
     - clk
     - ``test_mode_q$_DFF_P_``
     - ``g_cross[0].u_cross_power/u_clock_gate.u_icg``
   * - +53.1
     - func
     - SS
     - clk
     - ``south_scan_in[1]``
     - ``u_pyramid_writer/ce_q[0]$_SDFF_PP0_``
   * - +439.8
     - func
     - SS
     - axil_clk
     - ``u_control_regs/line_error_count[7]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[7]$_SDFFE_PP0P_``
   * - +440.6
     - func
     - SS
     - axil_clk
     - ``u_control_regs/failed_tile_count[15]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[15]$_SDFFE_PP0P_``
   * - +453.5
     - func
     - SS
     - axil_clk
     - ``u_pyramid_writer/hold_off_q$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[3]$_SDFFE_PP0P_``
   * - +457.9
     - func
     - SS
     - axil_clk
     - ``u_control_regs/failed_tile_count[13]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[13]$_SDFFE_PP0P_``
   * - +475.1
     - func
     - SS
     - axil_clk
     - ``u_control_regs/estimate_count[1]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[1]$_SDFFE_PP0P_``

The setup reports at SS list 30 paths in the groups axil_clk, clk, path delay. Every path up to +53.1 ps is in the table, and a row above that can be preceded by paths that the reports leave out.

.. list-table:: Worst 10 setup paths at FF (func, shift)
   :header-rows: 1

   * - slack (ps)
     - mode
     - corner
     - group
     - startpoint
     - endpoint
   * - +122.6
     - func
     - FF
     - clk
     - ``south_scan_in[3]``
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/even_q[6]$_DFF_P_``
   * - +127.9
     - func
     - FF
     - clk
     - ``south_scan_in[5]``
     - ``u_tile_fetch/u_hann_window/g_lane[0].pixel_q[0]$_DFF_P_``
   * - +129.8
     - func
     - FF
     - clk
     - ``south_scan_in[4]``
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/even_q[86]$_DFF_P_``
   * - +132.3
     - func
     - FF
     - clk
     - ``south_scan_in[6]``
     - ``u_tile_fetch/u_hann_window/g_lane[0].across_rounded_q[0]$_DFF_P_``
   * - +135.0
     - func
     - FF
     - clk
     - ``south_scan_in[1]``
     - ``u_pyramid_writer/ce_q[0]$_SDFF_PP0_``
   * - +625.7
     - func
     - FF
     - axil_clk
     - ``u_control_regs/failed_tile_count[15]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[15]$_SDFFE_PP0P_``
   * - +631.5
     - func
     - FF
     - axil_clk
     - ``u_control_regs/line_error_count[7]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[7]$_SDFFE_PP0P_``
   * - +635.1
     - func
     - FF
     - axil_clk
     - ``u_pyramid_writer/hold_off_q$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[3]$_SDFFE_PP0P_``
   * - +638.7
     - func
     - FF
     - axil_clk
     - ``u_control_regs/failed_tile_count[13]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[13]$_SDFFE_PP0P_``
   * - +644.6
     - func
     - FF
     - axil_clk
     - ``u_control_regs/failed_tile_count[0]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[0]$_SDFFE_PP0P_``

The setup reports at FF list 30 paths in the groups axil_clk, clk, path delay. Every path up to +135.0 ps is in the table, and a row above that can be preceded by paths that the reports leave out.

.. list-table:: Worst 10 hold paths at SS (func, shift)
   :header-rows: 1

   * - slack (ps)
     - mode
     - corner
     - group
     - startpoint
     - endpoint
   * - +13.5
     - func
     - SS
     - clk
     - ``south_scan_in[0]``
     - ``u_pyramid_writer/in_data[2]$_DFF_P_``
   * - +13.5
     - shift
     - SS
     - clk
     - ``south_scan_in[0]``
     - ``u_pyramid_writer/in_data[2]$_DFF_P_``
   * - +13.8
     - func
     - SS
     - clk
     - ``south_scan_in[6]``
     - ``u_tile_fetch/u_hann_window/g_lane[0].across_rounded_q[0]$_DFF_P_``
   * - +13.8
     - shift
     - SS
     - clk
     - ``south_scan_in[6]``
     - ``u_tile_fetch/u_hann_window/g_lane[0].across_rounded_q[0]$_DFF_P_``
   * - +20.7
     - func
     - SS
     - axil_clk
     - ``u_control_regs/frame_sync_count[15]$_SDFFE_PP0P_``
     - ``u_control_regs/peak_threshold_q[0]$_SDFFE_PP0P_``
   * - +20.7
     - shift
     - SS
     - axil_clk
     - ``u_control_regs/frame_sync_count[15]$_SDFFE_PP0P_``
     - ``u_control_regs/peak_threshold_q[0]$_SDFFE_PP0P_``
   * - +26.4
     - func
     - SS
     - clk
     - ``g_cross[0].u_cross_power/tag_q[6][7]$_DFF_P_``
     - ``u_corner_turn/pack_word[111]$_DFFE_PP_``
   * - +26.4
     - shift
     - SS
     - clk
     - ``g_cross[0].u_cross_power/tag_q[6][7]$_DFF_P_``
     - ``u_corner_turn/pack_word[111]$_DFFE_PP_``
   * - +26.5
     - func
     - SS
     - axil_clk
     - ``u_column_slice/local_read_q$_SDFF_PP0_``
     - ``u_control_regs/enable_q$_SDFFE_PP1P_``
   * - +26.5
     - shift
     - SS
     - axil_clk
     - ``u_column_slice/local_read_q$_SDFF_PP0_``
     - ``u_control_regs/enable_q$_SDFFE_PP1P_``

The hold reports at SS list 20 paths in the groups axil_clk, clk. Every path up to +26.5 ps is in the table, and a row above that can be preceded by paths that the reports leave out.

.. list-table:: Worst 10 hold paths at FF (func, shift)
   :header-rows: 1

   * - slack (ps)
     - mode
     - corner
     - group
     - startpoint
     - endpoint
   * - +4.0
     - func
     - FF
     - clk
     - ``u_tile_sequencer/parent_table[3][20]$_DFFE_PP_``
     - ``u_tile_sequencer/parent_y[8]$_SDFFCE_PP0P_``
   * - +4.0
     - shift
     - FF
     - clk
     - ``u_tile_sequencer/parent_table[3][20]$_DFFE_PP_``
     - ``u_tile_sequencer/parent_y[8]$_SDFFCE_PP0P_``
   * - +4.1
     - func
     - FF
     - clk
     - ``u_tile_sequencer/parent_table[1][1]$_DFFE_PP_``
     - ``u_tile_sequencer/parent_y[4]$_SDFFCE_PP0P_``
   * - +4.1
     - shift
     - FF
     - clk
     - ``u_tile_sequencer/parent_table[1][1]$_DFFE_PP_``
     - ``u_tile_sequencer/parent_y[4]$_SDFFCE_PP0P_``
   * - +4.2
     - func
     - FF
     - clk
     - ``u_tile_sequencer/parent_table[3][22]$_DFFE_PP_``
     - ``u_tile_sequencer/parent_y[10]$_SDFFCE_PP0P_``
   * - +4.2
     - shift
     - FF
     - clk
     - ``u_tile_sequencer/parent_table[3][22]$_DFFE_PP_``
     - ``u_tile_sequencer/parent_y[10]$_SDFFCE_PP0P_``
   * - +4.8
     - func
     - FF
     - clk
     - ``g_cross[0].u_cross_power/current_im_digits_q[15]$_DFF_P_``
     - ``g_cross[0].u_cross_power/current_im_digits_q[14]$_DFF_P_``
   * - +4.8
     - shift
     - FF
     - clk
     - ``g_cross[0].u_cross_power/current_im_digits_q[15]$_DFF_P_``
     - ``g_cross[0].u_cross_power/current_im_digits_q[14]$_DFF_P_``
   * - +4.9
     - func
     - FF
     - clk
     - ``g_cross[0].u_cross_power/waiting_re_q[1][0]$_DFF_P_``
     - ``u_fft_engine/g_stage[2].u_stage.g_octant.u_multiplier.g_lane[0].real_pair_q[30]$_DFF_P_``
   * - +4.9
     - shift
     - FF
     - clk
     - ``g_cross[0].u_cross_power/waiting_re_q[1][0]$_DFF_P_``
     - ``u_fft_engine/g_stage[2].u_stage.g_octant.u_multiplier.g_lane[0].real_pair_q[30]$_DFF_P_``

The hold reports at FF list 20 paths in the groups axil_clk, clk. Every path up to +4.9 ps is in the table, and a row above that can be preceded by paths that the reports leave out.

