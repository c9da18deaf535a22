===========================================
DR-8 maps: placement density and congestion
===========================================

DR-8 (design review) asked whether the bands drawn for one lane hold their
logic without crowding the pin faces. ``make pictures`` draws the maps below:
``flow/congestion_maps.tcl`` reads the placed and clock-tree databases and
repeats the route stage's first global route with the same settings, and
``flow/congestion_picture.py`` draws them. The figures here are from the tenth
routed run's databases (runs/release_1_2.rst), whose placed database equals
release 1.0's and whose clock-tree database is the one that a build of the
release 1.2 candidate makes too (the ECO stage is the only one that differs).
The sixth routed run's maps, drawn the same way before the clock tree of
release 1.1, also gave overflow 0 on every layer. The captions and the text
files beside the pictures give each database's checksum.

.. image:: images/placement_density.png
   :width: 45%

.. image:: images/route_congestion.png
   :width: 45%

Placement density (standard-cell area over row area, 2.7 um bins): 4,284
bins, mean 24.5%, highest 75.6%, 20 bins at 70% or more. The north band
(corner turn, cross-power, peak unit) lies at 40 to 60%.

Global-route overflow, the router's own table (``runs/images/route_congestion.txt``)::

    layer      resource     demand    usage   overflow H / V / total
    M2           871750     169273   19.42%                0 / 0 / 0
    M3          1118300     345645   30.91%                0 / 0 / 0
    M4           832393     198215   23.81%                0 / 0 / 0
    M5          1025401     143761   14.02%                0 / 0 / 0
    M6           883709      28926    3.27%                0 / 0 / 0
    M7           893341      10993    1.23%                0 / 0 / 0
    Total       5624894     896813   15.94%                0 / 0 / 0

At the pin faces (mean / highest usage over capacity, M2 to M7, gcells within
10 um of the edge): pyramid stream 40.6 / 56.9%, column bus south 39.0 /
59.2%, north 38.8 / 63.4%, clocks 40.1 / 54.2%, vectors 74.7 / 93.1%. The
vector pins stand 1.2 um east of ``u_corner_turn_b``, whose M1 to M4
blockage fills most of that band; their nets enter above it on M5 and up.
Per-gcell usage counts blocked tracks and the 30% layer adjustment as used,
so 100% on one layer is full, not overflow; no gcell is over capacity.

The layout by unit (``runs/images/layout_by_unit.png``, from the tenth routed
run's GDS) shows where each unit landed against the data flow.

.. image:: images/layout_by_unit.png
   :width: 60%
