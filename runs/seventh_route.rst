==========================================================================
Seventh routed run: the sixth run's build, ECO stage with eco_reroute_nets
==========================================================================

Commit 5124344 lists ``u_fft_engine/_01704_`` in ``eco_reroute_nets``
(``flow/settings/eco.tcl``), so that the ECO stage destroys its wires before
the router's first attempt (the cause is in runs/sixth_route.rst, "ECO
experiment"). This run is the sixth routed run's build carried on at that
commit: not a clean checkout.

What ran
--------

1. A copy of the sixth routed run's checkout and build (without its sign-off
   folders) was brought to commit 5124344. ``make committed-views THREADS=7``
   found the stamps of synthesis to final unchanged and began at the ECO stage
   (00:54 UTC), then built the GDS and the views and copied the text views
   into ``views/``.
2. The views that it built equalled the committed ones file for file
   (``git status`` showed no change in ``views/``), so nothing was committed
   from them.
3. ``make signoff THREADS=7`` (from 01:38 UTC; it builds the views again)
   and, beside it, ``signoff run signoff/motion_estimator.toml -j 7 --release
   --out build/signoff/release`` on the same build.

ECO stage
---------

``build/motion_estimator/logs/eco.log`` (00:54 to 01:27 UTC, 32 minutes, one
routing attempt)::

    eco: 135 cells added, 272 nets routed again
    eco: u_fft_engine/_01704_ routed again, as listed in eco_reroute_nets
    [INFO DRT-0199]   Number of violations = 526.
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers
    eco:   0 signal nets named, first
    eco: 58059 cells, 8283.2 um2, SLVT 2.2%, 7026 scan flops, 14 clock gates
    worst slack max 25.7
    worst slack min 4.3
    eco: after the round, 0 slew or capacitance misses, worst hold 4.330369413702494

The router did not stop (no DRT-1231) and ended at 0 markers, against 155 in
the sixth routed run. The ECO stage took 32 minutes instead of 57. Its
``eco.odb`` has the sha256 of the experiment's (``5577597a42cd``), which ran
the same change by hand on the same final database.

Sign-off
--------

``make signoff THREADS=7`` (views again, then ``signoff run
signoff/motion_estimator.toml -j 7`` and the own scripts), 01:38 UTC on::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 159 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  routing      6 of 6 items passed, 879 s
    PASS  ir           2 of 2 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 1719 s
    PASS  faults       2 of 2 items passed, 39 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS motion_estimator: 31 passed; not applicable: frozen, antenna, levels

(every other check passed too; the lines above are an excerpt). Beside it,
``signoff run signoff/motion_estimator.toml -j 7 --release --out
build/signoff/release`` (01:38 to 02:24 UTC)::

    PASS  faults       10 of 10 items passed, 609 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS motion_estimator: 31 passed; not applicable: frozen, antenna, levels

Figures that differ from the sixth routed run's (report.json of each run;
every other figure is equal):

.. list-table::
   :header-rows: 1

   * - figure
     - sixth routed run
     - seventh routed run
   * - setup slack, func, SS
     - +25.4 ps
     - +25.6 ps
   * - hold slack, SS (func and shift)
     - +13.5 ps
     - +13.7 ps
   * - wire length
     - 539,675.3 um
     - 539,675.0 um
   * - vias
     - 551,018
     - 551,020
   * - wire capacitance, each corner
     - 85.79575 pF
     - 85.79579 pF

Hold at FF (+4.0 ps), the clock figures, IR drop, cells and area are equal.

Own scripts in the same ``make signoff``, all PASS, with the sixth run's
figures; ``make`` exited 0 (02:34 UTC)::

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

Built files by sha256 (first 12 hex digits): ``eco.odb`` ``5577597a42cd``,
GDS ``fddeea9fdbf6``, netlist ``203278c140c9`` (equal to the sixth run's),
sign-off's SPEF ``b61247b7e929``. Not run on this build: ``signoff run
--record`` (the record check passed at 29 of 29, so ``runs/signoff.csv`` was
left as the sixth run wrote it), ``make pictures`` and ``make excerpts``.
