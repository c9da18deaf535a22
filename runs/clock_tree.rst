=====================
Clock tree rework
=====================

The routed runs measured, over every sink including the SRAM clock pins
(``scripts/clock_tree.tcl`` with sign-off's SS parasitics of the first run):
``clk`` 524.2 ps latest (at ``u_pyramid_0_bank_0.u_macro/clk``) with 185.7 ps
of skew, and ``axil_clk`` 261.5 ps with 83.5 ps. The first run's SPEF lost
part of the trunk nets' parasitics (213 STA-1652 warnings on reading), so
those figures are approximate. Sign-off saw 144 ps of clock slew at TT and
port-register skew up to 88 ps.

The latency report showed the cause. The tree builder put the 14 clock gates
on a separate tree of three levels with four or five more below each gate,
then padded the ungated registers with about six delay buffers (about
110 ps) to match the slowest gated branch. The SRAM clock pins (25 fF each)
hung on distant leaves, with slews up to 215 ps.

``flow/cts.tcl`` now builds the tree with SLVT clock buffers and root, ICGx5
clock gates, sink clusters of 8 within 20 um, two buffers for each SRAM (one
beside the tree buffer nearest to it, fed from that buffer's input, and one
at the SRAM's clock pin), a buffer for each sink left more than 20 um from
its driver, and 18 ps delay buffers ahead of groups of sinks that come out
early. Tries that did not help and were dropped: the gates moved beside the
root (their enables then missed setup by up to 150 ps), ``-balance_levels``
and ``-obstruction_aware`` (no change), an own trunk with ``-clk_nets`` (no
better balanced), larger clusters (skew 74 to 119 ps).

.. list-table::
   :header-rows: 1

   * - at SS, latest / skew (ps)
     - before, after CTS
     - after, placement estimate
     - after, global route
   * - ``clk``
     - 559.6 / 162.8
     - 352.8 / 52.7
     - 355.5 / 56.7
   * - ``axil_clk``
     - 318.6 / 83.8
     - 277.9 / 52.1
     - 285.7 / 59.2
   * - hold buffers at CTS
     - 6,570
     - 4,944
     -

The ``clk`` insertion is still about 5 ps over 350 ps at global route, at
``u_corner_turn`` registers in the north-west corner. Most remaining hold
buffers are needed regardless of the tree: at FF before repair, 791 SRAM
inputs (the SRAMs' own 50 ps hold), 1,648 scan inputs fed straight from the
previous flop and 227 other flop inputs fall short. Re-ordering the chains by
clock leaf after the tree could remove many of the scan ones and was not
tried. These figures come from the flow's estimates; the routed result is in
the runs table.
