=============
Design review
=============

The architecture of ``motion_estimator`` was read twice against the
requirements before design work, by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown by a failing case, and the specification was corrected. Faults
DR-1 to DR-12 come from the first reading and DR-13 to DR-17 from the second.
DR-18 to DR-21 come from the review of functional ECO 1 (the specification
change, the patch and the ECO plan), made before its script was written.
Later changes to the architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With the cross-power formed as current times conjugate reference, the
       inverse peaks at the offset minus the residual, so a 1 px pan tripled at
       each level (6 at level 1 for a true 2). A model written from the same
       text agreed, so a bit-exact compare could not see it.
     - serious
     - Vectors point from a current tile to its content in the reference. The
       cross-power is reference times conjugate current, and the vector is the
       applied offset plus the residual.
     - |pan| checks the sign and size of all 59 vectors against the true shift,
       without the model.
   * - DR-2
     - The 21-cycle child path counted one pyramid read. Level-1 tile 0, the
       only child that follows its parent, reads bank 2 alone, and an unaligned
       row needs two reads of that single-port bank.
     - serious
     - Both reads are counted, and the rotator starts from the first word while
       the second is read.
     - |straddle|, with a level-2 vector that makes level-1 tile 0 straddle two
       words, asserts at most 21 cycles.
   * - DR-3
     - A synchronous-reset ready flop is still 1 on the first edge after the
       synchronizer asserts, so the ISP or the AXI4-Lite master completes a
       transfer that the resetting logic drops.
     - serious
     - The plan's fix, an AND of every ready and valid output with the
       synchronizer output, is replaced by the fix of DR-13, because the gates
       put an asynchronous reset straight onto the outputs. The handshake flops
       are now cleared one edge before the logic is reset, so a transfer
       either completes while the logic still runs or not at all.
     - |reset_clk|, |reset_axil|
   * - DR-4
     - A flop behind a closed clock gate never sees its synchronous reset, so
       gated control state keeps its power-up value. Four-state simulation
       hides it, because the ICG latch starts at X.
     - serious
     - Each clock gate is enabled by the unit's enable or the domain's reset,
       and forced open by ``test_mode``.
     - gate-level runs from random starts in sign-off, and |reset_clk|, which
       resets while units are idle and gated
   * - DR-5
     - Hold-off ended when estimation stopped reading the reference, during the
       last tile's pass 1. A late frame could then shadow its threshold into
       the running estimation and signal a start while the sequencer was busy.
     - serious
     - ``pyr_tready`` stays low from the end of a frame until the last record
       is transferred, and the settings are shadowed at estimation start.
     - |backpressure|, where the next frame arrives during estimation with the
       vector stream held off
   * - DR-6
     - One-cycle ``clk`` events sampled by ``axil_clk`` status registers at the
       2:1 ratio were lost about half the time, and an ``axil_clk`` clear
       strobe acted twice in ``clk``. Static timing and the crossing check both
       passed it.
     - serious
     - Status and counters live in ``clk`` and are read as levels. The clear
       acts once in ``clk``, and an event in the same cycle as the clear
       counts.
     - |counters| raises events on both phases of ``axil_clk`` and checks every
       counter.
   * - DR-7
     - With two lanes, the fetch gave the two pipelines alternate samples of
       one row, so neither transformed a row.
     - serious
     - Lane *k* takes rows (or columns) 2 *m* + *k*, and a corner-turn word
       holds a 2x2 block.
     - the bit-exact runs (|workload|, |pan|, |straddle|, |flat|) at the chosen
       ``LANES``, and the top-level smoke harness of tests/unit/top run with
       ``LANES=2`` on every case, outside the sign-off bench, which keeps
       parameters at their defaults
   * - DR-8
     - The estimate put ``LANES`` = 2 nearest 50,000 cells, but the bands were
       drawn for one lane, and row 4 then held most of the logic at over 100%
       of its free area.
     - serious
     - ``LANES`` is set from the first synthesis and the bands are redrawn from
       the synthesized unit areas. The engine sits in the centre of row 3, and
       row 4 keeps the corner turn, the normalizer and the peak unit.
     - the first synthesis, which set ``LANES`` = 1, so the one-lane bands
       stand (runs, first synthesis), and the global-route congestion of the
       first routed run, with no overflow (runs, first routed run); the
       placement density and global-route congestion maps of the third routed
       run (``make pictures``, runs, DR-8 maps): router overflow 0 on every
       layer, busiest gcell 94.4% of its tracks, placement density at most
       76.8% in a 2.7 um bin, the row-4 band at 40 to 60%
   * - DR-9
     - Clocking the SRAMs early to cover their 50 ps hold needs a lead of about
       30 ps at FF, which grows to about 52 ps at SS and leaves under 30 ps of
       the 80 ps skew for the flops.
     - serious
     - SRAM clock pins are balanced with the flops. Hold at the SRAM inputs is
       met by delay cells at the pin faces, which the size estimate counts
       (4,000 to 6,000) and the floorplan gives room. The 50 ps is a
       typical-only figure.
     - insertion and skew over all sinks, SRAM clock pins included, and hold at
       SS and FF in sign-off timing
   * - DR-10
     - Pass 3's last writes and pass 4's first reads meet on the single port of
       the reference-spectrum SRAM, so a word can be corrupted, depending on
       pipeline latencies.
     - minor
     - The port is arbitrated, with writes first and the reads prefetched.
     - all bit-exact tiles, and a pass-boundary assertion in |workload|
   * - DR-11
     - A pass enters the engine while the previous one drains, so a pass-level
       direction or cross-power flag switched at the input applies wrong
       twiddles to the previous pass's tail.
     - minor
     - Direction, cross-power enable and destination travel with each sample.
     - |pan|, whose negative shifts put peaks in the last columns of the
       surface
   * - DR-12
     - Only the level-2 and level-1 tiles are parents, so 49 of 59 vector-table
       entries (1,176 scan flops) were never read.
     - minor
     - A 10-entry parent table.
     - cell count per unit in the first synthesis report
   * - DR-13
     - A reset asserted asynchronously and ANDed onto the ready and valid
       outputs drops them at any moment of the cycle, inside the setup window
       of a neighbour that is still running.
     - serious
     - Both resets assert and release synchronously. The handshake flops are
       cleared one cycle ahead of the logic and released with it, and no output
       has a gate after its flop.
     - |reset_clk| and |reset_axil| assert each reset in mid-traffic, and
       ``scripts/output_registers.py`` finds every output port of the final
       netlist driven by a flop through buffers or inverters only.
   * - DR-14
     - The skew between the ``clk`` and ``axil_clk`` pins had no limit, so the
       paths between the two clocks had no bound at the macro's boundary.
     - serious
     - The integration notes limit the pin skew to 20 ps, and the constraints
       add it to the setup and hold uncertainty of paths between the clocks.
     - sign-off timing
   * - DR-15
     - Short frames and frames cut by a reset had no defined outcome, so a
       damaged frame could be estimated or kept as the reference.
     - serious
     - Beats are discarded until ``pyr_tuser``, an early ``pyr_tuser`` restarts
       the frame, and a damaged frame is never estimated nor kept as the
       reference.
     - |malformed|, and the reset in mid-frame of |reset_clk|
   * - DR-16
     - The pyramid depth register had no defined effect for any value but
       three.
     - minor
     - Removed, because the requirements fix three levels.
     - |column_bus| reads the whole map, and its unmapped offsets answer
       SLVERR.
   * - DR-17
     - The unit table gave the cross-power as current times conjugate
       reference, against the operation, so a model or RTL written from it
       would get the sign of all vectors wrong.
     - serious
     - Reference times conjugate current throughout.
     - |pan|
   * - DR-18
     - The ECO plan counted 22 source nets for the new cells where its own
       list holds 23 (``local_write``, 16 address bits, the strobe, the data
       bit, ``local_read``, ``axil_rst``, ``frame_sync`` and the
       ``frame_sync_previous`` output). With 11 new, 2 mask and 2 old D nets
       that is 38 changed nets, so the derived ``nets_rerouted`` bound of 128
       was 3 nets below the plan's own ratio (3.44 times 38 is 131).
     - minor
     - The bound is 131, set before the first ECO run, and the ECO stage lists
       the nets that it routes again (reports/eco1_nets_changed.txt).
     - the frozen check of motion_estimator_eco1 (``nets_rerouted``) in
       release 1.3
   * - DR-19
     - A write of 0x2 to ``COUNTER_CLEAR``, then a read of
       ``FRAME_SYNC_COUNT`` 2 cycles after its B transfer: the old row on a
       clear and a read of a counter made the order free there, and the new
       row fixed the outcome, so a bench written from the old row would pass a
       clear that acts after B.
     - minor
     - The old row covers only the ``clk`` counters and bit 0.
     - |counters|, a read of ``FRAME_SYNC_COUNT`` right after the clear's B
       transfer
   * - DR-20
     - A read of ``FRAME_SYNC_COUNT`` whose AR transfer falls on the edge of
       the clear's B transfer had no stated outcome, since the new row named
       only reads after B and before it.
     - minor
     - Reads at or after the clear's B transfer return only edges counted
       after the clear.
     - none at that edge: |counters| reads in the first cycle after B
   * - DR-21
     - The ECO plan gave three or four gates on every new path and about 20 ps
       of lost setup. The path from ``frame_sync_previous`` through the AO31
       into ``frame_sync_count[0]`` has one gate (about 23 ps of hold at FF,
       28 before), and setup at ``read_data_q[0]`` falls by about 38 ps at SS.
     - minor
     - The record gives the corrected figures. Neither path comes near the
       worst slack of the macro.
     - sign-off timing of motion_estimator_eco1 at SS, TT and FF in release
       1.3


Bench runs
----------

The runs of the top-level bench that the table names are:

=================  ==========================================================================
run                content
=================  ==========================================================================
|workload|         sustained frames, bit-exact against the model, tile and frame cycles, and
                   the activity for power
|pan|              a known pan, vectors checked against the true shift
|straddle|         level-1 tile 0 straddling two words, child path at most 21 cycles
|flat|             featureless frames, so tiles fail the peak gate and inherit their parents'
                   vectors
|malformed|        short, long and cut lines, early and missing ``pyr_tuser``
|reset_clk|        ``reset_n`` alone in mid-frame, in mid-estimation and while idle, and an
                   access in the first cycle after
|reset_axil|       ``south_axil_reset_n`` alone in mid-traffic, and an access in the first
                   cycle after
|backpressure|     the vector stream held off while the next frame arrives
|column_bus|       local and forwarded accesses, response order, strobes, SLVERR
|counters|         events on both phases of ``axil_clk``, and clears against events
|double_damage|    first beats with ``pyr_tuser`` and ``pyr_tlast`` that damage two frames,
                   also across a clear (run with ``threshold_edge``)
|busy_stall|       ``STATUS`` through long vector stalls: busy falls once the last record is
                   produced, hold-off stays until its transfer (run with ``faint``)
=================  ==========================================================================

.. |workload| replace:: ``test=workload``
.. |pan| replace:: ``test=pan``
.. |straddle| replace:: ``test=straddle``
.. |flat| replace:: ``test=flat``
.. |malformed| replace:: ``test=malformed``
.. |reset_clk| replace:: ``test=reset_clk``
.. |reset_axil| replace:: ``test=reset_axil``
.. |backpressure| replace:: ``test=backpressure``
.. |column_bus| replace:: ``test=column_bus``
.. |counters| replace:: ``test=counters``
.. |double_damage| replace:: ``test=double_damage``
.. |busy_stall| replace:: ``test=busy_stall``
