=====================================
Release 1.3: functional ECO 1
=====================================

Release 1.3 is release 1.2's routed macro with one functional change, made by
an ECO on release 1.2's ECO database. A write of ``COUNTER_CLEAR`` with
``wstrb[0]`` and data bit 1 set clears ``FRAME_SYNC_COUNT``, and ``ID`` reads
0x4D450101 (netlist revision 0x01). The interface specification describes the
changed macro and lists what revision 0x00 does differently. rtl/, tb/, the
constraints and the flow scripts of release 1.2 are unchanged, so ``make``
still rebuilds release 1.2's databases with their digests. The change is
eco/eco1.patch, which make applies to a copy under
build/motion_estimator_eco1/source.

Change in the RTL
-----------------

The patch changes two registers of ``control_regs`` and adds no flop:

* ``frame_sync_count[15:0]`` takes ``{15'd0, rise}`` when the clear acts,
  where the clear is ``write & write_index == 10 & write_strobe[0] &
  write_data[1]`` and ``rise`` is the counted edge. The column-bus reset keeps
  priority.
* ``read_data_q[0]`` takes 1 on a read of ``ID``, because bit 0 of the
  constant becomes 1.

Reference netlist
-----------------

``make eco1-synth`` synthesizes the patched copy with release 1.2's synthesis
script (Yosys 0.69, the same settings). The module ``control_regs`` then holds
877 cells against release 1.2's 895, 110.225 um2 against 109.394 um2, because
ABC maps the whole module afresh. Counted over the fan-in cones of the 17
changed registers, up to registers and ports, the gates are:

==========================================  ============  =============  ======
cone                                        release 1.2   resynthesized  change
==========================================  ============  =============  ======
``frame_sync_count[15:0]``                  55            62             +7
``read_data_q[0]`` (the read multiplexer)   52            49             -3
both, each gate once                        105           110            +5
==========================================  ============  =============  ======

The clear adds 7 gates. The ``ID`` bit adds none, because ABC folds the
constant into the read multiplexer and maps that afresh. The change therefore
adds 7 gates in the resynthesized ``control_regs``, and the ECO's cell budget
is twice that, 14 cells. The counts come from a cone walk over
build/motion_estimator/synth.v of the thirteenth run (release 1.2) and
build/motion_estimator_eco1/synth.v of commit a109cd8.

ECO plan
--------

The ECO is flow/eco1.tcl, a stage on build/motion_estimator/eco.odb. It finds
every object by query: registers by their RTL names, signals by the RTL names
of the top-level nets that join ``column_slice`` and ``control_regs``
(``local_write``, ``local_write_address``, ``local_write_strobe``,
``local_write_data``, ``local_read``, ``local_read_address``, ``axil_rst``,
``frame_sync``), and the reset mask of each changed register by tracing the
gate that drives its D pin back through buffers and inverters to ``axil_rst``.
No net or instance name of one build is used.

In release 1.2's database every ``frame_sync_count`` bit is driven by one gate
that masks the next count with the reset: 14 bits by AND2 or AND3 on the
inverted reset, 2 bits by NOR2 on the reset. The ECO moves those mask pins to
new nets that also carry the clear, adds the counted edge to bit 0, and adds
the ``ID`` term to ``read_data_q[0]``. ``ra`` and ``wa`` are the read and write
address bits.

=============  ================================================  =========================================
cell           function                                          drives
=============  ================================================  =========================================
OR5x1          wa[2] | wa[4] | wa[6] | wa[7] | wa[8]             the NOR3 below
NOR3x1         ~(that | wa[9] | axil_rst)                        the AND3 below
AND4x1         wa[3] & wa[5] & local_write & local_write_strobe[0]  the AND3 below
AND3x1         clear_live = both & local_write_data[1]           the three gates below
NOR2x2         keep = ~(axil_rst | clear_live)                   the 14 AND masks
OR2x2          drop = axil_rst | clear_live                      the 2 NOR2 masks
AO31x2         clear_live & frame_sync & ~frame_sync_previous,   ``frame_sync_count[0]`` D
               or the masked bit 0
OR5x1          ra[2] | ra[3] | ra[4] | ra[5] | ra[6]             the NOR3 below
OR3x1          ra[7] | ra[8] | ra[9]                             the NOR3 below
NOR3x1         ~(both | axil_rst), the ``ID`` address            the AO21 below
AO21x1         that & local_read, or the old D                   ``read_data_q[0]`` D
=============  ================================================  =========================================

These are 11 cells, of the low-threshold (L) flavour, within the budget of 14.
``keep`` is 0 in reset and while the clear acts, so bits 15 to 1 load 0, and
bit 0 loads the counted edge through the AO31. With the clear inactive every
changed register sees exactly its old next state. A write never takes effect
while the column bus is in reset, but the equivalence check does not know that,
so every new term carries the reset as well.

The stage then:

1. reads release 1.2's database and extraction, and sets every base cell
   LOCKED;
2. creates the cells and nets above and rewires the 14 + 2 mask pins and the
   two D pins;
3. places each new cell at the mean position of the cells that it joins,
   lifts the filler and decap cells within 8 um, legalizes the new cells with
   the detailed placer and every base cell locked, puts back every lifted cell
   that no new cell overlaps with its name, master and place, and fills the
   gaps that remain with new filler cells named ``ECO1_FILLER_*``;
4. routes again only the nets whose pins changed (global route
   ``-start_incremental`` / ``-end_incremental``, their wires destroyed, then
   detailed route), with the release flow's handling of a pin without access
   point (DRT-1231);
5. writes the database, DEF, netlist and the SPEF from a fresh extraction, and
   make streams the GDS and writes the views as for release 1.2.

The nets whose pins change are the 11 new ones, the two mask nets, the two old
D nets, and the 23 source nets (``local_write``, 8 write and 8 read address
bits, ``local_write_strobe[0]``, ``local_write_data[1]``, ``local_read``,
``axil_rst``, ``frame_sync`` and the ``frame_sync_previous`` output): 38.

Goals
-----

The goals of motion_estimator_eco1 were set before the ECO's first run:

* ``cells_moved`` = 0.
* ``cells_added`` at most 14, twice the gates that the change adds in the
  resynthesized ``control_regs``.
* ``nets_rerouted`` at most 131. In release 1.2's own ECO round (thirteenth
  run), 39 nets lost their wires (18 of them new, 2 listed after DRT-1231),
  and 134 nets came out with routing that differs from the final stage's
  (116 existing and the 18 new ones), 3.44 nets per destroyed net, because the
  detailed router moves neighbouring wires to clear its violations. 3.44 times
  the 38 nets above is 131. (The plan first counted 37 nets and 128; the
  review below found the miscount before the first run.)
* Worst setup and hold at SS, TT and FF each within 2 ps of release 1.2's
  (setup +37.7, +98.9 and +131.9 ps, hold +29.3, +14.9 and +6.6 ps).
* Power and static IR drop within 1% of release 1.2's (95.66 mW, 0.833%), and
  the mean clock arrivals that sign-off reports within 1 ps.
* Every other limit of the specification, through the locked limits file.

Timing of the new logic
-----------------------

Every new path starts and ends on ``axil_clk`` registers. In release 1.2 the
D pins of ``frame_sync_count`` have 1,351 ps of setup slack or more at SS, and
``read_data_q[0]`` 426 ps. Hold slack there is 28 to 53 ps. The new gates add
one stage to each old path, which raises its hold slack. The shortest new path
is ``frame_sync_previous`` through the AO31 alone into ``frame_sync_count[0]``,
with an estimated 23 ps of hold slack at FF, and setup at ``read_data_q[0]``
falls by an estimated 38 ps at SS, so neither worst slack of the macro should
move.
