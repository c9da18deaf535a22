===========================================
DR-8 maps: placement density and congestion
===========================================

DR-8 (design review) asked whether the bands drawn for one lane hold their
logic without crowding the pin faces. ``make pictures`` draws the maps below:
``flow/congestion_maps.tcl`` reads the placed and clock-tree databases and
repeats the route stage's first global route with the same settings, and
``flow/congestion_picture.py`` draws them. The figures here are from the sixth
routed run's databases (runs/sixth_route.rst, whose placed and clock-tree
databases have the fifth routed run's checksums; the third routed run's maps,
drawn the same way, gave overflow 0 on every layer too) (the captions and the text files beside the pictures
give each database's checksum).

.. image:: images/placement_density.png
   :width: 45%

.. image:: images/route_congestion.png
   :width: 45%

Placement density (standard-cell area over row area, 2.7 um bins): 4,284
bins, mean 24.5%, highest 75.6%, 20 bins at 70% or more. The north band
(corner turn, cross-power, peak unit) lies at 40 to 60%.

Global-route overflow, the router's own table (``runs/images/route_congestion.txt``)::

    layer      resource     demand    usage   overflow H / V / total
    M2           871748     174221   19.99%                0 / 0 / 0
    M3          1118300     358934   32.10%                0 / 0 / 0
    M4           832393     197460   23.72%                0 / 0 / 0
    M5          1025401     157353   15.35%                0 / 0 / 0
    M6           883709      27274    3.09%                0 / 0 / 0
    M7           893341      22873    2.56%                0 / 0 / 0
    Total       5624892     938115   16.68%                0 / 0 / 0

At the pin faces (mean / highest usage over capacity, M2 to M7, gcells within
10 um of the edge): pyramid stream 41.1 / 68.1%, column bus south 39.0 /
59.2%, north 38.8 / 61.6%, clocks 39.8 / 55.6%, vectors 74.6 / 93.1%. The
vector pins stand 1.2 um east of ``u_corner_turn_b``, whose M1 to M4
blockage fills most of that band; their nets enter above it on M5 and up.
Per-gcell usage counts blocked tracks and the 30% layer adjustment as used,
so 100% on one layer is full, not overflow; no gcell is over capacity.

The layout by unit (``runs/images/layout_by_unit.png``) shows where each
unit landed against the data flow.

.. image:: images/layout_by_unit.png
   :width: 60%
