=====================================================================
Fifth routed run: clean checkout of bac1fce, ECO stage at c6ff2ec
=====================================================================

Its build is the one that ``signoff run --record`` of 655a764 and
``signoff run --release`` of fb53987 judged (below). Release 1.0 is built from
the sixth routed run (runs/sixth_route.rst), one ``make signoff`` from a clean
checkout of the same flow inputs, which gave the same figures.

What ran
--------

1. A clean clone of commit bac1fce with an empty build folder ran
   ``make signoff THREADS=7`` as one command. Synthesis to the final stage took
   55 minutes (14:40 to 15:36 UTC): synthesis 2, floorplan and placement 6,
   clock tree 2, routing 45 (detailed routing from 13,008 markers to 0 in six
   iterations), final 1.
2. Its ECO stage was stopped by the kernel's out-of-memory killer 76 minutes
   in, when a second openroad session (a ``drt::check_drc`` probe, 1) below)
   ran beside the router, which holds about 26 GB. A first full clone of
   7dec844, run beside it with the same thread count, had been killed the same
   way in its detailed routing; its synthesis, floorplan, placement and clock
   tree databases had the same sha256 as this run's.
3. Commit c6ff2ec changed only ``flow/eco.tcl`` (see below), and
   ``make signoff THREADS=7`` was started again in the same checkout. The
   stamps of synthesis to final held equal checksums, so the flow began at the
   ECO stage (16:57) and went on to GDS, views, ``signoff run`` and every own
   script (18:42).

So the database is what a clean checkout of c6ff2ec builds if the stages
before the ECO repeat exactly at seven threads; the run shows that for
synthesis to clock tree (two clones, equal checksums), not for routing.

ECO stage (c6ff2ec)
-------------------

``build/motion_estimator/logs/eco.log``::

    eco: round from the final database
    worst slack max 25.3
    worst slack min -7.6
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0046] Found 124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 132 hold buffers.
    [INFO RSZ-0033] No hold violations found.
    eco: 135 cells added, 272 nets routed again
    [ERROR DRT-1231] Pin u_fft_engine/g_stage\[3\]...imaginary_source_q\[2\]$_DFF_P_/SI does not have access point
    eco: attempt 1 stopped on ...; net u_fft_engine/_01704_ is routed again
    eco: 155 router markers
    eco:   103 Metal Spacing on M2
    eco:   43 Metal Spacing on M1
    eco:   6 Short on M2
    eco:   2 Metal Spacing on M3
    eco:   1 Short on M3
    eco: 58059 cells, 8283.2 um2, SLVT 2.2%, 7026 scan flops, 14 clock gates
    eco: after the round, 0 slew or capacitance misses, worst hold 4.33

- Signal slew: the repair at 10% below the limits found three nets between
  0.288 and 0.32 ns on the final extraction and buffered them. Sign-off's
  electrical check then passed every slew, capacitance and fanout item; in the
  run of 0195055 it had read 0.3313 ns at FF on 18 pins. The extraction after
  the round showed no miss, so no second round ran.
- DRT-1231: the router stopped in its third iteration on the same pin as in
  the run of 0195055. Padding the new cells by one site (new in c6ff2ec) did
  not prevent it. Routing that pin's net again served, as before, at the cost
  of a second routing pass (26 minutes).
- Router markers: 155 remain. 148 are spacing between clock wires (mostly the
  roots ``clknet_0_*``, which carry the tree's non-default double spacing) and
  the rails or other nets on M1 to M3; 7 are shorts on M2 and M3 between an
  old net and a new hold-buffer net. The router held this count from about its
  24th to its 64th iteration in the run of bac1fce. Sign-off's checks of the
  same database and its GDS found none of them: routing (rules 0 violations,
  0 shorts, 0 opens), DRC (258 rules, 0 violations, on 118 of 588 windows),
  and LVS pass. 1) A fresh ``drt::check_drc`` of the route stage's own
  database, whose router had ended at 0 markers, read 338 markers in one
  60 x 180 um box, so the router's count depends on the session that holds the
  wires. The cause of the 155 was not found; the target of 0 router markers is
  not met.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/motion_estimator.toml -j 7``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rebuilt      2 of 9 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    4 of 4 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 176 s
    FAIL  electrical   13 of 14 items passed, 176 s
    PASS  slack        36 of 36 items passed, 176 s
    PASS  corners      11 of 11 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 518 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  sdc          21 of 21 items passed, 519 s
    PASS  macros       11 of 11 items passed, 566 s
    PASS  bench        16 of 16 items passed, 674 s
    PASS  routing      6 of 6 items passed, 765 s
    PASS  power        4 of 4 items passed, 930 s
    PASS  rtl          7 of 7 items passed, 1018 s
    PASS  coverage     3 of 3 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  gatesim      24 of 24 items passed, 1591 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 1835 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 38 s
    FAIL  record       26 of 28 items passed, 0 s
    SIGNOFF FAIL motion_estimator (not signed off): 28 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels

The three failures were the pending row for signal slew, which no longer had
anything under it (removed), the views committed from the run of 0195055
(replaced by this run's), and the record (``die_aspect`` not yet in
``runs/signoff.csv``, setup moved from +3.1 to +25.4 ps). Commit 655a764 made
those three changes; the runs that followed are below.

Figures (report.json): setup +25.4 ps (func, SS), hold +4.0 ps (FF), +13.5 ps
(SS); clock latency 275.9 ps mean arrival at SS, skew 65.5 ps, clock slew at
TT 20.5 ps (0 of 7,034 pins over 60), port skew 28.7 ps; power 103.2 mW; static
IR drop 1.28% (8.94 mV) on VDD and 1.16% (8.1 mV) on VSS; 58,065 placed cells,
8,283.5 um2, utilization 53.8%; wire 539,675 um; die 136.8 x 410.4 um
(56,142.7 um2, aspect 3.00).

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
    liberty_arcs SS: PASS, 2116 values of 1058 arcs, 0 misses, worst 2.1 ps
    liberty_arcs TT: PASS, 2116 values of 1058 arcs, 0 misses, worst 1.9 ps
    liberty_arcs FF: PASS, 2116 values of 1058 arcs, 0 misses, worst 1.9 ps
    liberty_arcs: PASS, worst SS 2.1 ps, TT 1.9 ps, FF 1.9 ps (limit 5.0 ps)

``make signoff`` exited 1, from the sign-off verdict alone.

Run by hand on the same database: ``scripts/clock_tree.tcl eco.odb typical
constraints/func.sdc`` with sign-off's TT SPEF: PASS, axil_clk 204.4/36.6 ps,
clk 277.3/55.5 ps.

The clock figures equal those of the run of 0195055 to the tenth of a
picosecond: the stages before the ECO repeated exactly, and the ECO does not
touch the clock tree. clk insertion at SS, 344.3 of 350 ps, keeps 5.7 ps.

Record run
----------

With the views of this build committed and the slew row removed (655a764),
``signoff run signoff/motion_estimator.toml -j 7 --record --out
build/signoff/record`` on the same build wrote ``runs/signoff.csv``::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 141 s
    SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, antenna, levels, record

Release run
-----------

``signoff run signoff/motion_estimator.toml -j 7 --release --out
build/signoff/release`` of fb53987 on the same build ended in SIGNOFF FAIL:
30 passed; failed: faults. Nine of the ten faults were caught. The fault
``resistive_frame_sync_seam`` (abutted timing) failed because its clean
command failed: ``scripts/flat_names.py`` stopped on a SPEF syntax error in the
flow's ``eco.spef``, whose names carry OpenROAD's escaped hierarchy separator
(a backslash before the slash), which the script did not map. Commit fc64e59
maps it. With that script, on this build, the clean command
``scripts/abutted_timing.tcl build/motion_estimator/eco.v slow
build/motion_estimator/eco.spef func`` passed with the figures that sign-off's
SPEF gave (northward setup 1179.5, hold 185.5, southward setup 1119.2, hold
298.5 ps), and with the planted fault (the north frame-sync net's resistance
set to 1e6) it failed (northward setup -3996.5 ps). The release run of the
sixth routed run is in runs/sixth_route.rst.

Pictures
--------

``make pictures THREADS=2 RUN="fifth route (c6ff2ec)"`` drew the README
picture, the layout by unit (``runs/images/layout_by_unit.png``, 881 x 985
px) and the DR-8 maps (runs/dr8_maps.rst) from this build.

Worst paths
-----------

``make excerpts`` on this run's sign-off timing reports (func and shift):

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
