=====================================
Release 1.2: setup at the scan inputs
=====================================

Release 1.1 met every recovery target but one: setup at SS was +15.2 ps
against the +20 ps target (the specification's limit of 0 was met). This
record covers the two fixes made after it, the trials that judged them, and
the builds. The RTL, the constraints and the locked limits are unchanged.

Cause
=====

In the eighth routed run the worst setup path ran from ``south_scan_in[0]``
(640 ps input budget) to the scan input of chain 0's first flop, 130 um away.
Two causes were read from the paths:

1. **Distance.** The re-ordering after the tree took each chain's first flop
   from its own stripe of leaves, and the westmost stripes hold no flop near
   the south edge. First fix (185bef4): each chain starts at the flop nearest
   its scan input over the whole domain (trial J in :doc:`release_1_1`).
2. **The hold cell.** With the first flop near its pin, the wire no longer
   gives the hold delay that the port's minimum input delay of 0 needs, and
   hold repair puts one delay cell on each scan-in path. A probe of trial J's
   global-route database (placement estimate, functional mode) read chain 0's
   path as::

       south_scan_in[0] (in)                       640.0 input external delay (SS)
       hold9539/Y (HB4xp67_ASAP7_75t_L)             76.1
       input8223/Y (BUFx2_ASAP7_75t_L)              32.3
       wire8747/Y (BUFx12_ASAP7_75t_L)              34.6
       .../even_q[0]$_DFF_P_/SI                     +26.5 setup slack at SS
                                                    +21.8 hold slack at FF

   Hold at FF was 14 ps above the 8 ps margin: the HB4xp67 gives 33.5 ps at FF
   where about 20 would do, and costs 76 ps at SS. Second fix (013791b):
   ``size_scan_in_hold_cells`` (flow/setup.tcl), after hold repair at the
   clock-tree stage and at global route, sets each hold cell between a scan
   input and its chain's first flop to the master, of BUFx2 and the four hold
   cells, with the most setup slack that keeps the hold margin at that flop.

   All first flops near the south pins are behind one clock gate
   (``u_tile_fetch/g_lane[0].u_offset_rotator/u_even_gate``) with equal clock
   arrivals (321 ps late at SS, 195 ps early at FF, by the probe), so the
   choice of first flop cannot also pick a better clock.

Trials
======

Each trial ran the clock-tree stage and the global-route part of the route
stage (``grprobe2.tcl``, outside the repository) on release 1.0's placed
database, with four or six threads. The slacks are the flow's estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change against J
     - worst setup at global route (ps)
     - worst scan-in path at global route (ps)
     - result
   * - J
     - none (185bef4)
     - +17.8 (``vec_tready`` to ``u_vector_out/data_q[21]``)
     - +23.9 (``south_scan_in[0]``)
     - base
   * - K
     - ``repair_timing -hold ... -setup_margin 20`` in ``repair_hold``
     - +17.8
     - +23.9
     - no effect: the clock-tree and global-route databases equal J's byte for
       byte, so hold repair does not read the setup margin
   * - L
     - ``setup_margin_ps`` 5 to 25 in every stage after placement
     - +6.5 (``south_scan_in[0]``)
     - +6.5
     - rejected: ``vec_tready`` paths rose to +29.0, but the hold repair after
       the setup repair cost chain 0 more than before
   * - M
     - ``size_scan_in_hold_cells`` after hold repair (013791b)
     - +17.8 (``vec_tready``)
     - +47.1 (``south_scan_in[0]``, HB3xp67); every scan-in path at least
       +47 ps
     - taken

J and K also show that the clock-tree and global-route stages give the same
databases at four and six threads.

The ``vec_tready`` paths that lead at global route read +14.2 ps there in
release 1.1 and +54.1 ps after extraction in its eighth routed run: the
global-route estimate of that path is pessimistic.

Tenth routed run
================

Not yet run to the end; this section is written from the run's logs as it
goes.
