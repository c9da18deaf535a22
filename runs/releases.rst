==============================
Releases 1.0 to 1.2 by target
==============================

Each column is one ``make signoff`` from a clean checkout of the release
commit, with build/ empty: release 1.0 the sixth routed run
(:doc:`sixth_route`), release 1.1 the ninth (:doc:`release_1_1`), release
1.2 the thirteenth (:doc:`release_1_2`). "sign-off" is
``signoff run signoff/motion_estimator.toml`` inside that ``make signoff``. The
first ten rows are the recovery targets that release 1.1 set against release
1.0, the rest the specification's. Release 1.1 missed its own setup target
(+15.2 ps against +20), and :doc:`release_1_2` gives the cause and the fixes
that release 1.2 brought. The README shows the last two releases.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - target
     - limit
     - release 1.0
     - release 1.1
     - release 1.2
     - where
   * - hold buffers (instances named hold and a number)
     - at most 2,811 (half of release 1.0's)
     - 5,622
     - 1,069
     - 1,072
     - ``scripts/area_power_breakdown.tcl``
   * - clock network power (``clock_power_mw``)
     - at most 9.3 mW
     - 12.4 mW
     - 5.2 mW
     - 5.2 mW
     - sign-off
   * - standard-cell power (``power_mw`` less ``macro_power_mw``)
     - at most 23.2 mW
     - 27.3 mW
     - 19.8 mW
     - 19.8 mW
     - sign-off
   * - standard-cell area (``cell_area_um2``)
     - at most 8,035 um2
     - 8,283.5 um2
     - 7,710.7 um2
     - 7,711.7 um2
     - sign-off
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 909 ps
     - at least +20 ps (specification: 0)
     - +25.4 ps
     - +15.2 ps, missed
     - +37.7 ps
     - sign-off
   * - hold at SS and FF
     - at least +4.0 ps at both
     - +13.5 / +4.0 ps
     - +14.7 / +6.8 ps
     - +29.3 / +6.6 ps
     - sign-off
   * - clock insertion at SS
     - at most 344.3 ps (specification: 350 ps)
     - clk 344.3, axil_clk 251.9 ps
     - clk 319.4, axil_clk 237.7 ps
     - clk 319.3, axil_clk 237.2 ps
     - ``scripts/clock_tree.tcl``
   * - clock skew at SS and FF
     - within 80 ps
     - clk 68.6 / 49.6, axil_clk 45.4 / 37.1 ps
     - clk 45.2 / 39.0, axil_clk 38.6 / 42.2 ps
     - clk 45.8 / 39.9, axil_clk 37.6 / 41.3 ps
     - ``scripts/clock_tree.tcl``
   * - worst hold at the seam, both modes
     - at least +50 ps
     - +76.6 ps
     - +76.6 ps
     - +118.8 ps
     - ``scripts/abutted_timing.tcl``
   * - router markers after the ECO stage
     - 0
     - 155
     - 0
     - 0
     - ECO log
   * - AXI4-Lite clock, synchronous
     - 1,818 ps
     - met
     - met
     - met
     - sign-off
   * - scan shift, both clocks
     - 5,000 ps
     - setup +3,855.5 ps
     - setup +3,868.5 ps
     - setup +3,898.1 ps
     - sign-off
   * - longest tile, frame
     - 6,500 and 384,000 cycles
     - 6,352 and 370,019
     - 6,352 and 370,019
     - 6,352 and 370,019
     - bench, test=workload
   * - child path, tile 0 to tile 1
     - at most 21 cycles
     - 18, asserted in the RTL
     - 18
     - 18
     - bench, test=straddle
   * - cells (LANES = 1)
     - about 50,000 (estimate)
     - 52,649 synthesized, 58,065 placed
     - 52,649 synthesized, 52,934 placed
     - 52,649 synthesized, 52,940 placed
     - sign-off
   * - SLVT share
     - at most 35% of cells
     - 2.2%
     - 1.5% (783 of 52,934)
     - 1.5% (779 of 52,940)
     - ``scripts/slvt_share.py``
   * - utilization, outline
     - 52% at RTL freeze, 3:1
     - 53.8% routed; 136.8 x 410.4 um
     - 52.8% routed; 136.8 x 410.4 um
     - 52.8% routed; 136.8 x 410.4 um
     - sign-off
   * - clock slew at TT, port-register skew
     - 60 ps; 30 ps
     - 20.5 ps; 28.7 ps
     - 32.4 ps; 22.0 ps
     - 32.0 ps; 22.4 ps
     - sign-off
   * - routing layers
     - signals M1 to M7
     - M2 to M7, supply pins on M7
     - M2 to M7, supply pins on M7
     - M2 to M7, supply pins on M7
     - sign-off
   * - static IR drop
     - at most 3% per rail
     - VDD 1.28%, 103.2 mW
     - VDD 0.83% (5.8 mV), 95.7 mW
     - VDD 0.83% (5.8 mV), 95.7 mW
     - sign-off
   * - DRC, LVS
     - no class beyond a stock block's
     - pass
     - pass (DRC on 118 of 588 windows)
     - pass (DRC on 118 of 588 windows)
     - sign-off
   * - equivalence, gate-level simulation
     - proved; every run
     - pass; 24 of 24
     - pass; 24 of 24
     - pass (21 of 23,787 points of the RTL comparison rest on random simulation); 24 of 24
     - sign-off
   * - north and south pin match
     - to the nanometre
     - 118 pairs, 0 nm
     - 118 pairs, 0 nm, LEF and GDS
     - 118 pairs, 0 nm, LEF and GDS
     - ``scripts/pin_match.py``
   * - scan shift through every chain
     - every chain
     - 8 of 8
     - 8 of 8 (7 x 965 and 271 flops)
     - 8 of 8 (7 x 965 and 271 flops)
     - ``scripts/scan_shift.py``
   * - control outputs known after reset
     - none unknown
     - 0 of 19
     - 0 of 19
     - 0 of 19
     - ``scripts/xcheck_reset.py``
   * - Liberty arcs against extracted timing
     - within 5 ps
     - 2.1 / 1.9 / 1.9 ps
     - 2.1 / 1.9 / 1.8 ps
     - 2.1 / 1.9 / 1.8 ps
     - ``scripts/liberty_arcs.tcl``
   * - coverage, mutants
     - 90% lines and branches; 26 of 30, 14 of 20
     - 99.6%, 97.7%; 28 of 30, 18 of 20
     - 99.6%, 97.7%; 28 of 30, 18 of 20
     - 99.6%, 97.7%; 28 of 30, 18 of 20
     - sign-off
