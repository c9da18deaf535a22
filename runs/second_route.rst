=====================================
Second routed run and full sign-off
=====================================

The second run rebuilt the design from synthesis with the scripts of the first
run's fixes: the clock trunk nets no longer share a name with their root
buffers, and repair_design runs after global routing. Placement, the clock
tree and routing gave the same figures as the first run (59,219 cells after
routing, 0 router markers), so only the trunk renaming changed the database.

``signoff run signoff/motion_estimator.toml -j 9`` on it (every check)::

    PASS  lock, placement, size, structure, design, grid, corners, lvs,
          crossings, bench, macros, constrained, exceptions, sdc, coverage,
          power, routing, ir
    ERROR rtl, equiv   [[inserted]] hold: scan_enable_q*/QN matches no input
          port, INSTANCE/PIN or CELL/PIN of the final netlist
    FAIL  parasitics   nothing fails under the pending row motion_estimator:parasitics
    OPEN  slack        fail hold/func/FF: -0.011742 ns, south_scan_in[2] to
          u_tile_fetch/bank_addr_q[0]$_DFF_P_/SI; 3 of 16074 endpoints miss
    OPEN  electrical   fail slew/func/SS: 78 pins over; worst u_tile_fetch/_0978_/B2 0.3768 ns
    OPEN  clocks       fail port_skew/func/SS/clk: 0.076422 ns (at most 0.04545)
                       fail slew/func/TT: 143.56 ps (at most 60)

With the trunk nets extracted, hold improved from -19.9 ps on 188 endpoints
to -11.7 ps on 3 endpoints at FF, and SS now meets hold. The parasitics
check passes, so its pending row was removed.

The equivalence checks could not start, because an ``[[inserted]]`` hold may
name only input pins, and the entry named the output of the registered scan
enable. The entry now holds the enable pins of the scan flops
(``"SDFH*/SE" = 0``), and ``signoff run --only equiv`` then passed 6 of 6
items in 31 s on this database.

The slew misses are unchanged from the first run: repair_design after global
routing did not remove them, so they stand with their figure. The clock
misses led to the clock-tree rework in :doc:`clock_tree`.

The project's own checks on the same database (``build`` copies of its
final netlist and sign-off's SPEF)::

    scan_shift: PASS, 8 of 8 chains shift in exactly their length
                (965/965/965/965/965/965/965/271 flops), 7026 of 7026 scan flops on chains
    abutted_timing func slow: PASS, northward setup 1105.5, northward hold 161.6,
                southward setup 1148.3, southward hold 325.8 ps (118 seam nets stitched)
    abutted_timing func fast: PASS, northward setup 1350.6, northward hold 73.0,
                southward setup 1403.8, southward hold 165.7 ps
    pin_match lef: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    pin_match gds: PASS, 118 pairs, largest x offset 0 nm, 0 misses
    slvt_share: PASS, 143 of 59225 standard cells SLVT (0.2%), limit 35%
    clock_tree slow: FAIL, axil_clk 290.2/83.5 ps, clk 532.5/169.3 ps
                (insertion/skew, limits 350/80 ps, SPEF)
    liberty_arcs: FAIL, worst SS 38.2 ps, TT 28.1 ps, FF 22.4 ps, at SS
                rising_edge fall of south_axil_awready to axil_clk: view 634.8 ps,
                design 596.6 ps early (limit 5.0 ps)

The Liberty views hold one clock-to-output value per arc, the late one, so the
early arrival of every output differs by 20 to 38 ps; the late arcs, setup,
hold and insertion agree within 2 ps. The abutted run in shift mode was not
run.
