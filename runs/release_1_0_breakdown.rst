=======================================
Where release 1.0 spends area and power
=======================================

The build measured here is the seventh routed run's, whose stages before the
ECO are those of the sixth routed run (release 1.0) and whose ECO database
equals the one a clean checkout of 8ae0e96 builds. Every figure comes from
``scripts/area_power_breakdown.tcl``, run from the repository root:

- at the clock-tree stage, on ``cts.odb`` with wires estimated from placement
  and no activity file;
- after the ECO stage, on sign-off's ``layout/final.odb`` (the ECO database
  with sign-off's net names) with sign-off's ``parasitics/TT.spef`` and the
  activity that sign-off wrote from the workload run
  (``activity/activity.tcl``, 199,936 pins annotated, none left out).

Power is that of ``report_power`` at TT. Its clock group (12.420 mW), register
group (7.631 mW) and combinational group (7.260 mW) equal sign-off's figures
to within 0.03 mW. Sign-off's ``power_mw`` of 103.2 mW adds the specification's
48 mW of SRAM array power (6 mW for each 256x256 and 4 mW for each 256x128
macro) to the 27.8 mW that the SRAM views give, so the SRAM figures below are
those of the typical-only views and are estimates.

Hold buffers
============

A hold buffer is an instance whose last name part is ``hold`` and a number.
The resizer names the buffers that split a net inside a module under that
module (``u_corner_turn/hold10022``), so a count of top-level names alone
reads 4,678 after the ECO stage where 5,622 buffers stand. The 5,622 is the
figure that release 1.1 is held to. A buffer is classed by the first loads
past the further hold buffers of its chain. "Other" loads are mostly
combinational cells and repair buffers ahead of a register input.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - buffers at CTS
     - buffers after the ECO
     - endpoints after the ECO
   * - SRAM input
     - 316 (+322 shared)
     - 316 (+322 shared)
     - 439
   * - scan input (SI)
     - 2,395 (+608 shared)
     - 2,792 (+638 shared)
     - 2,001
   * - other register input
     - 135
     - 136
     - 137
   * - other
     - 1,336 (+931 shared)
     - 1,417 (+961 shared)
     - 1,315
   * - total
     - 5,113 (372.7 um2)
     - 5,622 (409.8 um2)
     - 3,892

"Shared" counts the buffers whose chain feeds more than one class. Every one
is a BUFx2. By unit after the ECO, the most buffers feed ``u_fft_engine``
(978), ``g_cross[0].u_cross_power`` (928), ``u_pyramid_writer`` (857), the
port buffers at the top (795) and ``u_corner_turn`` (765).

A probe that rebuilt the clock tree on the placed database and stopped before
repair read 1,724 scan inputs and 1,192 other endpoints below the 10 ps margin
at FF. Of the 2,907 endpoints repaired, 1,184 (41%) had between 0 and 10 ps,
and were repaired only because of the margin.

Clock tree
==========

The tree is traced from ``clk`` and ``axil_clk`` through buffers, inverters
and clock gates to 7,034 register clock pins and 9 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - role
     - cells
     - area (um2)
     - power (mW)
     - masters
   * - root and trunk
     - 2
     - 0.64
     - 0.030
     - BUFx16f
   * - cluster and branch buffers
     - 1,186
     - 362.98
     - 11.132
     - 1,054 BUFx16f, 12 BUFx8, 120 dummy-load inverters
   * - SRAM feed and pin buffers
     - 18
     - 5.77
     - 0.382
     - BUFx16f
   * - skew delay and far-sink buffers
     - 108
     - 34.64
     - 0.500
     - BUFx16f
   * - clock gates
     - 14
     - 4.49
     - 0.023
     - ICGx5
   * - other (tree builder's delay buffers, one repair buffer)
     - 31
     - 9.89
     - 0.353
     - BUFx16f, BUFx12f
   * - total
     - 1,359
     - 418.42
     - 12.420
     -

Every clock buffer is SLVT. The leaf buffers drive clusters of 8 sinks
within 20 um with the largest buffer of the library.

Power by group
==============

.. list-table::
   :header-rows: 1

   * - group
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - clock network
     - 8.980
     - 3.356
     - 0.084
     - 12.420
   * - registers
     - 6.729
     - 0.883
     - 0.019
     - 7.631
   * - combinational
     - 3.705
     - 3.501
     - 0.054
     - 7.260
   * - SRAM views
     - 26.649
     - 0
     - 1.160
     - 27.809
   * - total
     - 46.062
     - 7.740
     - 1.318
     - 55.119

The standard cells take 27.3 mW, of which the clock network is 45%, and
internal power of the clock buffers is most of it.

SRAM timing
===========

Read on the same build at SS (sign-off's SS extraction, functional mode), the
worst setup slack into an SRAM is 257.6 ps (``u_pyramid_1_bank_0``) and out
of one 234.5 ps (``u_pyramid_1_bank_2``). The SRAM clock pins arrive at 290 to
323 ps, against 206 to 344 ps (median 264 ps) at the registers.
