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

Not recorded yet: the two runs of step 3 had not ended when this record was
written.
