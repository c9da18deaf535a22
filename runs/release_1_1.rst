=========================================
Release 1.1: clock tree and hold recovery
=========================================

Release 1.0 spent 5,622 hold buffers and a clock tree of 1,359 cells, almost
all of them BUFx16f (runs/release_1_0_breakdown.rst). The RTL is unchanged in
this release. Every trial below started from release 1.0's placed database,
so the placement is the same in all of them, and ran the clock-tree stage
(``flow/cts.tcl``) with four threads. Figures are the stage's own report and
``scripts/area_power_breakdown.tcl`` on its database, with wires estimated
from placement. The clock power in the table uses the default activity, so
it compares trials with each other and not with sign-off's figure. Latency
and skew at SS are over every register and SRAM clock pin, with the flow's
clock wire model.

Causes
======

The paths and counts pointed at four causes.

- Scan order. The chains were ordered by position alone, so only 2,512 of
  the 7,018 consecutive pairs shared a leaf. A pair on two leaves at FF
  misses hold by the skew between them, and 2,792 hold buffers fed scan
  inputs alone.
- Hold cells. Hold repair used BUFx2, about 11 ps a cell at FF, because the
  placement's dont-use list (``*xp*``) bars the HB delay cells. An SRAM input
  needs about 50 ps, which took four or five BUFx2.
- Clock buffers. Every leaf was a BUFx16f driving 8 sinks, with 120 dummy
  loads for balance, and the skew padding used BUFx16f too.
- Hold margin. The 10 ps margin on top of the 10 ps uncertainty repaired
  1,184 endpoints that had 0 to 10 ps of slack.

Trials at the clock-tree stage
==============================

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - hold buffers
     - clock cells, area (um2)
     - clock power, default activity (mW)
     - cell area (um2)
     - setup WNS (ps)
     - clk latest / skew at SS (ps)
   * - release 1.0
     -
     - 5,113
     - 1,359, 418.4
     - 19.07
     - 8,245.1
     - +6.9
     - 363.4 / 52.9
   * - A
     - BUFx6f leaves, BUFx6f to BUFx12f branches, BUFx12f SRAM buffers, BUFx2 padding
     - 4,744
     - 1,906, 269.7
     - 10.90
     - 8,069.5
     - +5.3
     - 368.7 / 54.1
   * - C
     - release 1.0's tree, HB cells in hold repair
     - 2,625
     - 1,359, 418.4
     - 19.07
     - 8,140.3
     - -24.8
     - 363.4 / 52.9
   * - B
     - A with far-sink buffers of the leaf size, no dummy loads, HB cells
     - 2,193
     - 1,356, 218.6
     - 9.84
     - 7,896.3
     - -21.1
     - 355.0 / 53.9
   * - D
     - B with clusters of 14 within 24 um
     - 2,020
     - 771, 145.4
     - 7.62
     - 7,805.5
     - -18.3
     - 354.7 / 52.0
   * - E
     - D with the SRAM feed one level higher
     - 2,109
     - 890, 154.1
     - 7.85
     - 7,822.9
     - -22.7
     - 361.1 / 53.8
   * - F
     - E with clusters of 20 within 30 um
     - 2,318
     - 799, 129.3
     - 7.03
     - 7,818.0
     - +5.5
     - 366.2 / 53.0
   * - G
     - D with the chains re-ordered by leaf, BUFx2 in shift-mode repair
     - 1,083
     - 771, 145.4
     - 7.65
     - 7,710.1
     - +6.5
     - as D
   * - H
     - G with an 8 ps hold margin (the flow of release 1.1)
     - 1,021
     - 771, 145.4
     - 7.65
     - 7,703.8
     - +6.5
     - 354.7 / 52.0

In A, the BUFx2 padding master also served the buffers that the stage adds
for sinks far from their driver, which then drove whole groups weakly, and
653 padding and sink buffers were placed. B gives those sinks a leaf-size
buffer, and 245 remain.

The setup misses of C, B, D and E are at two scan inputs next to
``south_scan_in[3]`` and ``[4]``. Functional hold repair there left 2 ps
because setup allowed no more, and shift-mode repair, which does not see
functional setup, added a second HB4xp67 (78 ps at SS). Since G, shift-mode
repair uses BUFx2, and the re-ordered chains put those flops on the leaf of
their neighbours.

E moved the SRAM feed buffer one level up the tree, to clock the SRAMs
earlier for their 50 ps hold. The feed then stood 13 to 125 um from the pin,
and the SRAMs arrived later, not earlier (``u_corner_turn_a`` at 361.1 ps
against 354.7). It was dropped. With HB cells the SRAM inputs take 94 hold
buffers in H, against 316 alone and 322 shared in release 1.0, so no useful
skew was written. The setup slack into the SRAMs (257.6 ps at worst in
release 1.0) would have allowed it.

F's larger clusters saved 25 um2 of clock buffers against E but cost 209
hold buffers and 5.1 ps of latency, and were not kept.

Global route of D, G and H
==========================

The route stage up to the end of its repair was run on D, G and H, and on
release 1.0's clock-tree database for comparison. None overflowed.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers added
   * - release 1.0
     - +6.2
     - +10.0
     - 377
   * - D
     - +13.4
     - +8.7
     - 170
   * - G
     - +14.5
     - +10.0
     - 52
   * - H
     - +14.2
     - +5.5
     - 36

Release 1.0 reached +25.4 ps at sign-off from +6.2 ps here.

Hold margin
===========

``runs/probes/hold_gap.tcl`` listed the FF hold slack of every register and
SRAM input on release 1.0's clock-tree database (placement estimate, fast
corner) and on its signed-off database (sign-off's FF extraction), and
compared them endpoint by endpoint. Over the 9,559 endpoints estimated below
30 ps, extracted minus estimated slack is:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean (ps)
     - 1st percentile (ps)
     - 5th percentile (ps)
     - median (ps)
     - worst (ps)
   * - all
     - 9,559
     - +0.46
     - -7.48
     - -3.81
     - -0.09
     - -18.07
   * - scan inputs
     - 6,610
     - +0.42
     - -6.35
     - -3.47
     - -0.06
     - -18.07
   * - other register inputs
     - 2,194
     - +0.18
     - -8.46
     - -3.69
     - -0.22
     - -17.42
   * - SRAM inputs
     - 755
     - +1.64
     - -11.31
     - -6.67
     - +1.07
     - -15.91

The estimate is unbiased in the middle and optimistic in its tail, so the
clock-tree and route stages now repair to 8 ps, the first percentile rounded
up, in place of 10 ps. At SS only 18 endpoints were estimated below 30 ps.

The same probe found that the ECO round did not time the fast corner on the
extraction. With both corners loaded, one ``read_spef`` without ``-corner``
left the fast corner's hold 8.6 ps off sign-off's at the first percentile and
19.6 ps at worst, and the round saw 26 of the 35 endpoints that were below
6 ps. Read for each corner, the two views agree within 1.3 ps. The final and
ECO stages now read the extraction for each corner (``read_extraction`` in
``flow/setup.tcl``). Routing the changed nets again took up to 2.7 ps from
endpoints below 20 ps, so the ECO round repairs to 7 ps.

ECO router stops
================

In release 1.0's ECO stage, the router stopped on a pin without access point
(DRT-1231) of a net that the round had not touched, and a second attempt in
the same session held 155 markers. The net was then named in the settings.
The stage now writes the net that the router names to
``reports/eco_reroute_nets.txt`` and exits with status 3, and the Makefile
starts a fresh session from the final database that destroys the listed
nets' wires before its first routing attempt, up to four sessions.

Eighth routed run
=================

One ``make signoff THREADS=7`` from a clean checkout of a56ddfe, the flow of
release 1.1 with release 1.0's committed views. Its router stage was held
(SIGSTOP) for 17 minutes while another router ran, which changes no result.
The ECO round added 23 cells. Its first session stopped in the router's third
iteration::

    [ERROR DRT-1231] Pin u_pyramid_writer/g_slot\[0\].slot_data\[44\]$_DFF_P_/SE does not have access point
    eco: router stopped on u_pyramid_writer/g_slot\[0\].slot_data\[44\]$_DFF_P_/SE, net net8713 listed in build/motion_estimator/reports/eco_reroute_nets.txt

The Makefile started a second session, which routed ``net8713`` first and
ended at 0 markers (302, 135, 129 and 0 violations over four iterations),
with worst hold 6.78 ps at FF on the extraction read for each corner. The net
is another one than release 1.0's, as the placement of new cells moved.

Sign-off ended in SIGNOFF FAIL on the rebuilt check alone (30 passed; the LEF
was equal, the Liberty and SDC views were release 1.0's). Every own script
passed. The views were then committed, and ``signoff run --record --only
size,placement,routing,power,timing`` renewed ``runs/signoff.csv`` (commit
f7ccd44).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (sixth routed run)
     - eighth routed run
   * - hold buffers, every instance named hold and a number (top level only)
     - 5,622 (4,678)
     - 1,069 (504)
   * - hold buffers at the clock-tree stage
     - 5,113
     - 1,021
   * - hold buffers at SRAM inputs, scan inputs, other register inputs
     - 316 + 322 shared, 2,792 + 638 shared, 136
     - 94, 153 + 19 shared, 67
   * - hold buffer area (um2)
     - 409.8 (BUFx2)
     - 109.1 (1,068 HB4xp67, 1 BUFx2)
   * - clock-tree cells, area (um2)
     - 1,359, 418.4
     - 771, 145.4
   * - clock network power (mW)
     - 12.42
     - 5.18
   * - registers, combinational power (mW)
     - 7.63, 7.29
     - 7.61, 6.99
   * - standard-cell power (mW)
     - 27.34
     - 19.77
   * - standard-cell area (um2)
     - 8,283.5
     - 7,710.7
   * - setup at SS (ps)
     - +25.4
     - +15.2
   * - hold at SS, FF (ps)
     - +13.5, +4.0
     - +14.7, +6.8
   * - clk insertion / skew at SS, FF (ps)
     - 344.3 / 68.6, 244.1 / 49.6
     - 319.4 / 45.2, 225.0 / 39.0
   * - axil_clk insertion / skew at SS, FF (ps)
     - 251.9 / 45.4, 185.6 / 37.1
     - 237.7 / 38.6, 180.4 / 42.2
   * - worst hold at the seam (ps)
     - +76.6
     - +76.6
   * - IR drop, VDD
     - 1.28%
     - 0.83%
   * - wire length (um)
     - 539,675
     - 515,925

Power is sign-off's at the workload's activity. The breakdown (``scripts/area_power_breakdown.tcl`` on
sign-off's layout with its TT extraction and activity) gives the same clock
group, 5.181 mW, of which the cluster and branch buffers take 4.404 mW.

The worst setup path at SS is a scan-in port path::

    south_scan_in[0] (in)                      640.0 input external delay
    input8223/Y (BUFx2_ASAP7_75t_L)             24.6
    wire8747/Y (BUFx12_ASAP7_75t_L)             31.4
    wire8746/Y (BUFx12_ASAP7_75t_L)            118.1
    u_pyramid_writer/ce_q[0]$_SDFF_PP0_/SI       15.4 slack (final stage)

The first flop of chain 0 stands 130 um from its pin. The re-ordering takes
each chain's first flop from the chain's own stripe of leaves, and the
westmost stripes, beside the SRAM columns, hold no flop near the south edge.
In release 1.0 the chains on clk started as far from their pins (up to
205 um), and the worst such path had +25.6 ps.

Worst paths of the eighth routed run
====================================

From ``make excerpts`` (``scripts/path_excerpts.py``) on the eighth routed
run's sign-off folder.

.. list-table:: Worst 10 setup paths at SS (func, shift)
   :header-rows: 1

   * - slack (ps)
     - mode
     - corner
     - group
     - startpoint
     - endpoint
   * - +15.2
     - func
     - SS
     - clk
     - ``south_scan_in[0]``
     - ``u_pyramid_writer/ce_q[0]$_SDFF_PP0_``
   * - +42.5
     - func
     - SS
     - clk
     - ``south_scan_in[4]``
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/odd_q[59]$_DFF_P_``
   * - +47.6
     - func
     - SS
     - clk
     - ``south_scan_in[5]``
     - ``u_tile_fetch/u_hann_window/g_lane[0].pixel_q[0]$_DFF_P_``
   * - +48.3
     - func
     - SS
     - clk
     - ``south_scan_in[3]``
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/even_q[0]$_DFF_P_``
   * - +54.1
     - func
     - SS
     - clk
     - ``vec_tready``
     - ``u_vector_out/data_q[4]$_SDFFE_PP0P_``
   * - +429.9
     - func
     - SS
     - axil_clk
     - ``u_control_regs/estimate_count[7]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[7]$_SDFFE_PP0P_``
   * - +440.1
     - func
     - SS
     - axil_clk
     - ``u_control_regs/failed_tile_count[13]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[13]$_SDFFE_PP0P_``
   * - +443.6
     - func
     - SS
     - axil_clk
     - ``u_control_regs/failed_tile_count[15]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[15]$_SDFFE_PP0P_``
   * - +450.1
     - func
     - SS
     - axil_clk
     - ``u_pyramid_writer/hold_off_q$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[3]$_SDFFE_PP0P_``
   * - +456.5
     - func
     - SS
     - axil_clk
     - ``u_control_regs/estimate_count[0]$_SDFF_PP0_``
     - ``u_control_regs/read_data_q[0]$_SDFFE_PP0P_``

The setup reports at SS list 30 paths in the groups axil_clk, clk, path delay. Every path up to +54.1 ps is in the table, and a row above that can be preceded by paths that the reports leave out.

.. list-table:: Worst 10 hold paths at FF (func, shift)
   :header-rows: 1

   * - slack (ps)
     - mode
     - corner
     - group
     - startpoint
     - endpoint
   * - +6.8
     - func
     - FF
     - clk
     - ``u_corner_turn/stream_re[11]$_DFF_P_``
     - ``u_peak_finder/u_divide_y/divisor[8]$_DFFE_PP_``
   * - +6.8
     - shift
     - FF
     - clk
     - ``u_corner_turn/stream_re[11]$_DFF_P_``
     - ``u_peak_finder/u_divide_y/divisor[8]$_DFFE_PP_``
   * - +7.2
     - func
     - FF
     - clk
     - ``u_corner_turn/reference_addr[5]$_SDFF_PP0_``
     - ``u_reference_spectrum.u_macro``
   * - +7.2
     - func
     - FF
     - clk
     - ``u_pyramid_writer/g_slot[1].slot_data[48]$_DFF_P_``
     - ``u_pyramid_0_bank_2.u_macro``
   * - +7.2
     - func
     - FF
     - clk
     - ``g_cross[0].u_cross_power/product_im_4_q[9]$_DFF_P_``
     - ``g_cross[0].u_cross_power/product_im_5_q[9]$_DFF_P_``
   * - +7.2
     - func
     - FF
     - clk
     - ``u_pyramid_writer/g_slot[3].slot_data[48]$_DFF_P_``
     - ``u_pyramid_0_bank_1.u_macro``
   * - +7.2
     - shift
     - FF
     - clk
     - ``u_corner_turn/reference_addr[5]$_SDFF_PP0_``
     - ``u_reference_spectrum.u_macro``
   * - +7.2
     - shift
     - FF
     - clk
     - ``u_pyramid_writer/g_slot[1].slot_data[48]$_DFF_P_``
     - ``u_pyramid_0_bank_2.u_macro``
   * - +7.2
     - shift
     - FF
     - clk
     - ``g_cross[0].u_cross_power/product_im_4_q[9]$_DFF_P_``
     - ``g_cross[0].u_cross_power/product_im_5_q[9]$_DFF_P_``
   * - +7.2
     - shift
     - FF
     - clk
     - ``u_pyramid_writer/g_slot[3].slot_data[48]$_DFF_P_``
     - ``u_pyramid_0_bank_1.u_macro``

The hold reports at FF list 20 paths in the groups axil_clk, clk. Every path up to +7.2 ps is in the table, and a row above that can be preceded by paths that the reports leave out.

.. list-table:: Worst internal paths in func, setup at SS and hold at FF
   :header-rows: 1

   * - slack (ps)
     - check
     - corner
     - clock
     - class
     - startpoint (clock)
     - endpoint
   * - +110.6
     - setup
     - SS
     - clk
     - register to register
     - ``u_fft_engine/g_stage[1].u_stage.g_twiddle.u_multiplier.g_lane[0].im_q[11]$_DFF_P_/QN`` (clk)
     - ``u_fft_engine/g_stage[1].u_stage.g_twiddle.u_multiplier.g_lane[0].real_pair_q[27]$_DFF_P_/D``
   * - +244.8
     - setup
     - SS
     - clk
     - register to SRAM
     - ``u_pyramid_writer/g_slot[2].slot_data[55]$_DFF_P_/QN`` (clk)
     - ``u_pyramid_1_bank_0.u_macro/wd_in[183]``
   * - +254.5
     - setup
     - SS
     - clk
     - SRAM to register
     - ``u_pyramid_0_bank_2.u_macro/rd_out[82]`` (clk)
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/even_q[82]$_DFF_P_/D``
   * - +429.9
     - setup
     - SS
     - axil_clk
     - register to register
     - ``u_control_regs/estimate_count[7]$_SDFF_PP0_/QN`` (clk)
     - ``u_control_regs/read_data_q[7]$_SDFFE_PP0P_/D``
   * - +6.8
     - hold
     - FF
     - clk
     - register to register
     - ``u_corner_turn/stream_re[11]$_DFF_P_/QN`` (clk)
     - ``u_peak_finder/u_divide_y/divisor[8]$_DFFE_PP_/SI``
   * - +7.2
     - hold
     - FF
     - clk
     - register to SRAM
     - ``u_corner_turn/reference_addr[5]$_SDFF_PP0_/QN`` (clk)
     - ``u_reference_spectrum.u_macro/addr_in[5]``
   * - +164.3
     - hold
     - FF
     - clk
     - SRAM to register
     - ``u_pyramid_1_bank_1.u_macro/rd_out[12]`` (clk)
     - ``u_tile_fetch/g_lane[0].u_offset_rotator/odd_q[12]$_DFF_P_/D``
   * - +8.1
     - hold
     - FF
     - axil_clk
     - register to register
     - ``u_column_slice/north_rdata_q[22]$_DFFE_PP_/QN`` (axil_clk)
     - ``u_column_slice/north_rdata_q[15]$_DFFE_PP_/SI``

Each row is the worst path of its class that its clock captures in the functional mode. The paths are timed in a session of this script on sign-off's layout and parasitics, and each clock's worst slack there agrees with the sign-off reports within 0.1 ps. The SRAM views are typical only, so the rows through an SRAM are estimates. No SRAM is clocked by axil_clk.

First flop of each chain
========================

After the release, ``restitch_scan_chains`` takes each chain's first flop from
the whole domain, the flop nearest the chain's scan input, and gives the
stripe's own nearest flop to the stripe that lost it. On release 1.0's placed
database (trial J against H):

.. list-table::
   :header-rows: 1

   * - trial
     - farthest first flop of chains 0 to 6 (um)
     - setup at the clock-tree stage (ps)
     - setup at global route (ps)
     - hold buffers at the clock-tree stage
   * - H (release 1.1)
     - 196.4
     - +6.5
     - +14.2
     - 1,021
   * - J
     - 72.5
     - +24.2
     - +17.8
     - 1,025

The worst path at global route in J is the vector output register
``u_vector_out/data_q[21]``, which had at least +42.7 ps after extraction
in the eighth routed run. J has not been routed, and no sign-off has run on
it.

Release build
=============

The release build is one ``make signoff THREADS=7`` from a clean checkout of
f7ccd44. Its first start was ended in detailed routing by the out-of-memory
killer (``Killed process 15799 (openroad.bin) ... anon-rss:26062796kB``),
because a ``make pictures`` run pointed at the eighth routed run's folder by
another path string had found its stage stamps changed and started a second
router. It was started again from an empty folder.

It was started again from an empty folder at 09:32 UTC and took 149 minutes.
Its route database equals the eighth routed run's byte for byte, its ECO stage
stopped on the same net and ended at 0 markers in the second session, and its
GDS, netlist, SPEF and ECO database have the eighth run's digests
(``cae47035774c``, ``7f8415ad35bf``, ``afba36d12d2b``, ``13fe44a99a77``).
Sign-off ended in **SIGNOFF PASS** (31 passed; not applicable: frozen, antenna,
levels), with the rebuilt and record checks passing on the committed views and
figures, every own script passed, and ``make`` exited 0. Every figure equals
the eighth routed run's table above.

``signoff run --release --out build/signoff/release`` on the same build, run
beside its ``make signoff``, ended in **SIGNOFF PASS** (31 passed; not
applicable: frozen, antenna, levels). ``runs/signoff.csv`` was renewed by the
eighth run's ``--record`` and its record check passed here, so no further
``--record`` was run. Release 1.1 is declared at f7ccd44.
