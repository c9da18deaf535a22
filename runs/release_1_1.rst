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
