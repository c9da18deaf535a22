============================
Motion estimator interface
============================

``motion_estimator`` has four interfaces. The pyramid stream enters on the west
edge from the ISP, and the vector stream leaves on the east edge to the
stabilization engine, both on ``clk``. The column bus joins the instances of a
column through their south and north edges on ``axil_clk``. The clock, reset
and test pins enter in the middle of the west edge.

Every transfer happens on a rising edge of the port's clock at which valid and
ready are both high. "Edge" below means a rising edge of the clock named for
the port. Every input is registered and every output comes from a flop. A
valid output stays high with stable data until its transfer, except when its
domain is reset.


Ports
-----

======================  ===  =====  ========  ============================================================
port                    dir  width  clock     function
======================  ===  =====  ========  ============================================================
``clk``                 in   1                core clock, 909 ps
``axil_clk``            in   1                column-bus clock, 1818 ps, rising edges aligned with ``clk``
``reset_n``             in   1                resets the ``clk`` domain, active low, asynchronous
``scan_enable``         in   1                scan shift, 0 in functional use
``test_mode``           in   1                test mode, 0 in functional use
``pyr_tdata``           in   64     clk       eight pixels, pixel 8 *b* + *i* of the line in bits
                                              [8 *i* + 7 : 8 *i*] of beat *b*
``pyr_tvalid``          in   1      clk       beat valid
``pyr_tuser``           in   1      clk       start of frame, on the first beat of a frame
``pyr_tlast``           in   1      clk       end of line, on the last beat of every line
``pyr_tready``          out  1      clk       beat accepted
``vec_tdata``           out  32     clk       record
``vec_tvalid``          out  1      clk       record valid
``vec_tlast``           out  1      clk       on the record of tile 58
``vec_tready``          in   1      clk       record accepted
``south_axil_awaddr``   in   12     axil_clk  write address
``south_axil_awvalid``  in   1      axil_clk
``south_axil_awready``  out  1      axil_clk
``south_axil_wdata``    in   32     axil_clk  write data
``south_axil_wstrb``    in   4      axil_clk  byte strobes
``south_axil_wvalid``   in   1      axil_clk
``south_axil_wready``   out  1      axil_clk
``south_axil_bresp``    out  2      axil_clk  write response
``south_axil_bvalid``   out  1      axil_clk
``south_axil_bready``   in   1      axil_clk
``south_axil_araddr``   in   12     axil_clk  read address
``south_axil_arvalid``  in   1      axil_clk
``south_axil_arready``  out  1      axil_clk
``south_axil_rdata``    out  32     axil_clk  read data
``south_axil_rresp``    out  2      axil_clk  read response
``south_axil_rvalid``   out  1      axil_clk
``south_axil_rready``   in   1      axil_clk
``south_axil_reset_n``  in   1                resets the ``axil_clk`` domain, active low, asynchronous
``south_frame_sync``    in   1      axil_clk  frame sync level
``south_strap``         in   2      axil_clk  instance number of this instance
``south_scan_in``       in   8                scan chain inputs, chain *i* on bit *i*
``north_axil_awaddr``   out  12     axil_clk  forwarded write address
``north_axil_awvalid``  out  1      axil_clk
``north_axil_awready``  in   1      axil_clk
``north_axil_wdata``    out  32     axil_clk  forwarded write data
``north_axil_wstrb``    out  4      axil_clk  forwarded byte strobes
``north_axil_wvalid``   out  1      axil_clk
``north_axil_wready``   in   1      axil_clk
``north_axil_bresp``    in   2      axil_clk  write response from the north
``north_axil_bvalid``   in   1      axil_clk
``north_axil_bready``   out  1      axil_clk
``north_axil_araddr``   out  12     axil_clk  forwarded read address
``north_axil_arvalid``  out  1      axil_clk
``north_axil_arready``  in   1      axil_clk
``north_axil_rdata``    in   32     axil_clk  read data from the north
``north_axil_rresp``    in   2      axil_clk  read response from the north
``north_axil_rvalid``   in   1      axil_clk
``north_axil_rready``   out  1      axil_clk
``north_axil_reset_n``  out  1      axil_clk  column-bus reset for the north neighbour
``north_frame_sync``    out  1      axil_clk  ``south_frame_sync`` one edge later
``north_strap``         out  2      axil_clk  instance number plus one, modulo 4
``north_scan_out``      out  8                scan chain outputs, chain *i* on bit *i*
======================  ===  =====  ========  ============================================================

The AXI4-Lite ports carry no protection signals. The north ports mirror the
south ones in name and direction. ``north_scan_out`` is tied to 0 in the RTL
and is driven by the chains once the flow has stitched them.


Pyramid stream
--------------

Frame format
~~~~~~~~~~~~

A frame is 224 lines, the three levels in order, with each line in pixel order.

=====  =====  ==============  ======
level  lines  beats per line  beats
=====  =====  ==============  ======
0      128    16              2048
1      64     8               512
2      32     4               128
frame  224                    2688
=====  =====  ==============  ======

``pyr_tuser`` is set on the first beat of a frame and ``pyr_tlast`` on the last
beat of every line (beat 15, 7 or 3 of the line). Four consecutive beats of a
line form one 256-bit word, with beat *k* of the word in bits
[64 *k* + 63 : 64 *k*]. ``pyr_tdata``, ``pyr_tuser`` and ``pyr_tlast`` are read
only on a transfer.

Normal operation
~~~~~~~~~~~~~~~~

Outside a reset and outside hold-off, ``pyr_tready`` is high, and beats are
taken as they come. A frame whose 224 lines all have the correct length is a
good frame. It is counted in ``FRAME_COUNT``, it becomes the last good frame,
and it starts an estimation if a previous good frame exists and
``CONTROL.enable`` is 1. An estimation sends 59 records on the vector stream.

When a frame starts an estimation, the stream is held off. If the frame's last
beat is transferred at edge *n*, ``pyr_tready`` may still be high in the cycle
after *n*, and it is low from the cycle after *n* + 1. A beat accepted at *n* +
1 is kept and handled when the hold-off ends, as if it had arrived at that
time, so no beat is lost. ``pyr_tready`` stays low until the record of tile 58
has been transferred on the vector stream, and is high again within 8 cycles of
that transfer. A hold-off in which a beat is offered (``pyr_tvalid`` high at
an edge at which ``pyr_tready`` is low) is counted once in ``WAIT_COUNT``,
whether or not the beat belongs to a frame.

A good frame that starts no estimation (the first good frame after a reset, or
``CONTROL.enable`` at 0) causes no hold-off.

Errors
~~~~~~

A frame that breaks the format is damaged. A damaged frame is never estimated
and never becomes the reference, and the next frame is written into the same
frame set. Each damaged frame is counted once in ``LINE_ERROR_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - beats before the first beat with ``pyr_tuser`` after a reset
     - discarded, not counted, ``pyr_tready`` high
   * - beats after a good frame and before the next ``pyr_tuser``
     - discarded, not counted
   * - ``pyr_tuser`` on a beat inside a frame
     - the frame so far is damaged and counted, and a new frame starts with
       this beat in the same frame set
   * - ``pyr_tlast`` missing on the last beat of a line, or present on any
       other beat
     - the frame is damaged and counted, and beats are discarded until the next
       ``pyr_tuser``
   * - a frame that stops before its 224th line
     - damaged and counted when the next ``pyr_tuser`` arrives
   * - a first beat with both ``pyr_tuser`` and ``pyr_tlast``
     - the new frame is damaged at once and counted
   * - a ``clk`` reset in mid-frame
     - the frame is abandoned and not counted, and beats are discarded until
       ``pyr_tuser``

Lines longer than their level's length are found at the missing ``pyr_tlast``,
and lines shorter at the early one.


Vector stream
-------------

An estimation sends one record per tile, in tile order 0 to 58, and sets
``vec_tlast`` on the record of tile 58. The record fields, the vector formats
and the frame parity are given in the specification. Records of one estimation
can follow each other in consecutive cycles. ``vec_tready`` low stops the
estimation without losing or reordering a record, and the hold-off of the
pyramid stream lasts until the last record is taken.

The macro holds at most five records, the one on ``vec_tdata`` included. While
``vec_tready`` is low, the estimation goes on until five records are held (or
all that remain of the estimation) and then waits. When ``vec_tready`` is high
again, the held records are sent in consecutive cycles while it stays high, and
the estimation resumes.

``vec_tdata`` and ``vec_tlast`` carry no meaning while ``vec_tvalid`` is low.


Column bus
----------

Decode and forwarding
~~~~~~~~~~~~~~~~~~~~~

The column bus is one AXI4-Lite bus that runs through the instances of a
column. Each instance has a slave port on its south edge and a master port on
its north edge, joined by a register slice. A request whose address bits 11:10
equal the instance number is served by the instance's own registers, at the
offset in bits 9:0. Any other request is passed north with its address, data
and strobes unchanged, and its response comes back south with ``bresp``,
``rresp`` and ``rdata`` unchanged.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A slice holds at most one write and one read, local or forwarded, so responses
keep the order of their requests on each channel. The read and write channels
are independent, and a read response may come before or after the response of
an earlier write.

=========================  ==================================================================
output                     rule
=========================  ==================================================================
``south_axil_awready``     low from the cycle after an AW transfer, high again from the cycle
                           after the write's B transfer
``south_axil_wready``      low from the cycle after a W transfer, high again from the cycle
                           after the write's B transfer
``south_axil_arready``     low from the cycle after an AR transfer, high again from the cycle
                           after the read's R transfer
``south_axil_bvalid``      high from the write's response until its B transfer
``south_axil_rvalid``      high from the read's response until its R transfer
``north_axil_awvalid``,    high together once the slice holds a forwarded write, each low
``north_axil_wvalid``      from the cycle after its own transfer
``north_axil_arvalid``     high once the slice holds a forwarded read, low from the cycle after
                           its transfer
``north_axil_bready``      high while a forwarded write awaits its response
``north_axil_rready``      high while a forwarded read awaits its response
=========================  ==================================================================

AW and W may arrive in either order or together. A write is executed once the
slice holds both. A local write is answered (``bvalid`` high) by the third edge
after the later of its AW and W transfers, and a local read (``rvalid`` high) by
the fourth edge after its AR transfer. A forwarded request is presented north
by the second edge after those transfers, and its response south by the second
edge after the north B or R transfer. Responses are OKAY
(``2'b00``) or SLVERR (``2'b10``) from a local register, and whatever the north
returns for a forwarded request.

Instance number, frame sync and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instance number is ``south_strap`` registered on ``axil_clk``.
``north_strap`` is the instance number plus one, modulo 4, registered once
more. The SoC ties the strap of the south instance of the column to 0, and
each other instance takes its number from its southern neighbour.

``south_frame_sync`` is a level, sampled on ``axil_clk``. It must stay high and
low for at least one cycle each. Each rising edge is counted in
``FRAME_SYNC_COUNT`` at the edge after the first edge at which the pin is
sampled high, and ``north_frame_sync`` repeats the level one edge later.

``north_axil_reset_n`` passes the column-bus reset north, and each instance of
the column resets its column bus four edges after its southern neighbour. Its
timing is given under resets. The strap and frame-sync registers have no reset,
because they only repeat static or level inputs, so ``north_strap`` and
``north_frame_sync`` keep following their inputs through a reset.


Registers
---------

Map
~~~

Each instance has the registers below at offsets of address bits 9:0. All are
32 bits. Bits not listed read 0, and writes to them are ignored.

======  =====================  ======  ===========  ========  ================================================
offset  name                   access  reset value  reset by  content
======  =====================  ======  ===========  ========  ================================================
0x000   ``ID``                 RO      0x4D450102             identification
0x004   ``CONTROL``            RW      0x00000001   axil_clk  bit 0 enable estimation
0x008   ``PEAK_THRESHOLD``     RW      0x00000800   axil_clk  bits 15:0 peak threshold, signed
0x00C   ``STATUS``             RO      see below    both      state of the instance
0x010   ``FRAME_COUNT``        RO      0x00000000   clk       bits 15:0 good frames
0x014   ``ESTIMATE_COUNT``     RO      0x00000000   clk       bits 15:0 estimations finished
0x018   ``LINE_ERROR_COUNT``   RO      0x00000000   clk       bits 15:0 damaged frames
0x01C   ``FAILED_TILE_COUNT``  RO      0x00000000   clk       bits 15:0 failed tiles
0x020   ``WAIT_COUNT``         RO      0x00000000   clk       bits 15:0 hold-offs in which a beat was offered
0x024   ``FRAME_SYNC_COUNT``   RO      0x00000000   axil_clk  bits 15:0 rising edges of ``south_frame_sync``
0x028   ``COUNTER_CLEAR``      WO                             bit 0 clears the ``clk`` counters,
                                                              bit 1 clears ``FRAME_SYNC_COUNT``
======  =====================  ======  ===========  ========  ================================================

=====  =====================  ==========  =========================================================
bit    ``STATUS`` field       reset by    meaning
=====  =====================  ==========  =========================================================
0      busy                   clk         an estimation runs, from its start until its last record
                                          has been produced
1      reference valid        clk         a good frame has been received since the last
                                          ``clk`` reset
2      last good set          clk         frame set of the last good frame, 0 while bit 1 is 0
3      hold-off               clk         the pyramid stream is held off
5:4    instance number        axil_clk    the registered ``south_strap``
=====  =====================  ==========  =========================================================

All ``clk`` fields of ``STATUS`` reset to 0. With backpressure on the vector
stream, busy falls before hold-off ends.

``ID`` holds 0x4D45 ("ME" in ASCII) in bits 31:16, the register map version in
bits 15:8 and the netlist revision in bits 7:0. This document describes
revision 0x02, the netlist of release 1.4. The differences of earlier revisions
are listed at the end of this section.

Access rules
~~~~~~~~~~~~

Address bits 1:0 are ignored. A write changes only the bytes whose strobe is
set. A write to a read-only register is ignored and answered OKAY, and a read
of ``COUNTER_CLEAR`` returns 0 with OKAY. At the unmapped offsets 0x02C to
0x3FC, a read returns 0 with SLVERR and a write is ignored with SLVERR.

A write of ``COUNTER_CLEAR`` with ``wstrb[0]`` and bit 0 of the data both set
clears ``FRAME_COUNT``, ``ESTIMATE_COUNT``, ``LINE_ERROR_COUNT``,
``FAILED_TILE_COUNT`` and ``WAIT_COUNT`` once. With ``wstrb[0]`` and bit 1 both
set, it clears ``FRAME_SYNC_COUNT`` once, at the edge at which the write takes
effect. Both bits can be set in one write, and each bit leaves the counters of
the other alone. A column-bus reset also clears ``FRAME_SYNC_COUNT``, and a
``clk`` reset never does. Counters count up by one per event and wrap from
0xFFFF to 0. Software that compares ``FRAME_SYNC_COUNT`` with ``FRAME_COUNT``
can clear both with one write of 0x3 while no frame is in progress.

Timing of register contents
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect at one edge between the later of its AW and W transfers
and its B transfer. Which edge is not specified. A read returns the value that
the register holds in one cycle between its AR and R transfers. Which cycle is
not specified.

The ``clk`` fields and counters follow their events within 8 ``clk`` cycles.

=======================  =====================================================================
counter                  event
=======================  =====================================================================
``FRAME_COUNT``          transfer of the last beat of a good frame
``ESTIMATE_COUNT``       transfer of the record of tile 58
``LINE_ERROR_COUNT``     each frame that a transfer damages (a first beat with both
                         ``pyr_tuser`` and ``pyr_tlast`` inside a frame, or after a frame
                         that stopped early, damages two)
``FAILED_TILE_COUNT``    a failed tile, counted no later than the transfer of its record
``WAIT_COUNT``           the first edge of a hold-off at which ``pyr_tvalid`` is high and
                         ``pyr_tready`` is low
``FRAME_SYNC_COUNT``     a rising edge of ``south_frame_sync``
=======================  =====================================================================

``CONTROL.enable`` and ``PEAK_THRESHOLD`` are copied into ``clk`` shadows when
an estimation starts. A write whose B transfer comes before the transfer of a
frame's last beat applies to the estimation that the frame starts, and decides
whether it starts. A write whose AW transfer comes more than 8 ``clk`` cycles
after that beat applies only to later estimations. For a write in between the
order is free.

Earlier revisions
~~~~~~~~~~~~~~~~~

Revision 0x00 is the netlist of release 1.2, and revision 0x01 that of release
1.3, made from it by functional ECO 1. They differ from revision 0x02 only as
follows.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - item
     - revision 0x00
     - revision 0x01
   * - ``ID``
     - reads 0x4D450100
     - reads 0x4D450101
   * - ``COUNTER_CLEAR`` bit 1
     - ignored, so ``FRAME_SYNC_COUNT`` is cleared only by a column-bus reset
     - as in revision 0x02
   * - ``LINE_ERROR_COUNT``
     - counts one for a transfer that damages two frames
     - as in revision 0x00
   * - ``STATUS`` busy
     - falls after the transfer of the record of tile 58
     - as in revision 0x00


Requests that meet
------------------

Wherever two requests can meet on one register or resource, the outcome is
fixed or the order is free, as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a read and a write of one register with overlapping transfers, for
       example AR and AW at the same edge
     - The order is free. The read returns the value before or after the write.
       A read whose AR transfer follows the write's B transfer returns the
       written value.
   * - two writes to one register
     - They are executed in the order of their AW transfers at the south port,
       and the later value remains.
   * - a counter event and a ``COUNTER_CLEAR`` that acts in the same ``clk``
       cycle
     - The events of that cycle count.
   * - a clear of the ``clk`` counters (bit 0) and a read of one of them
     - A read whose AR transfer follows the clear's B transfer by more than 8
       ``clk`` cycles counts only events after the clear. For a read closer to
       the clear the order is free.
   * - a rising edge of ``south_frame_sync`` counted at the edge at which a
       clear of ``FRAME_SYNC_COUNT`` takes effect
     - The rising edge counts, and ``FRAME_SYNC_COUNT`` reads 1.
   * - a clear of ``FRAME_SYNC_COUNT`` and a read of it
     - A read whose AR transfer comes at or after the clear's B transfer
       counts only rising edges counted after the clear. For a read whose AR
       transfer comes earlier the order is free.
   * - bits 0 and 1 of ``COUNTER_CLEAR`` in one write
     - Both clears act once. ``FRAME_SYNC_COUNT`` is cleared at the edge at
       which the write takes effect, and the ``clk`` counters as for bit 0
       alone.
   * - a counter at 0xFFFF and an event
     - The counter wraps to 0.
   * - a settings write and the end of a frame
     - As given under the timing of register contents.
   * - a frame offered during an estimation
     - The frame waits on hold-off and is counted once in ``WAIT_COUNT``. It is
       written into the set of the old reference after the hold-off, and is
       estimated as usual.
   * - the last beat of a frame that starts an estimation and the beat after it
     - The beat after it may be accepted in the next cycle. It is then kept and
       handled after the hold-off.
   * - backpressure on the vector stream and the next frame
     - The hold-off lasts until the record of tile 58 is transferred.
   * - a local and a forwarded request in one slice
     - A slice holds one read and one write in total, so the second request
       waits for the first one's response.
   * - a read and a write in one slice at the same time
     - Both proceed, and their responses may come in either order.
   * - pass 3's writes and pass 4's reads on the reference-spectrum SRAM
     - Writes go first and the reads are prefetched, so the cross-power never
       waits. Results are bit-exact and the tile time is unchanged.
   * - the peak neighbour reads and the surface writes on the
       reference-spectrum SRAM
     - The reads start after pass 6's last write.
   * - pyramid writes and tile reads on one frame set
     - They never meet, because the stream is held off while an estimation
       reads the sets.
   * - a transfer at edge A2 of a reset
     - The transfer completes, and the reset then abandons it. An accepted
       request gets no response, and an accepted beat is lost with its frame.
   * - a read of a ``clk`` register that overlaps a ``clk`` reset
     - The order is free. The read returns the value before the reset or the
       reset value, with OKAY.
   * - a clear of the ``clk`` counters (bit 0) pending at a reset of either
       domain, or written during a ``clk`` reset
     - It has no effect after the reset ends.
   * - a clear of ``FRAME_SYNC_COUNT`` (bit 1) and a column-bus reset
     - No write is accepted from A3 to B3, and ``FRAME_SYNC_COUNT`` is 0 from
       A3 whether or not a write accepted before took effect.
   * - a clear of ``FRAME_SYNC_COUNT`` (bit 1) written during a ``clk`` reset
     - It clears ``FRAME_SYNC_COUNT`` as at any other time.
   * - a column-bus reset alone and the ``clk`` counters
     - The counters are not cleared.
   * - ``south_frame_sync`` already high when a column-bus reset ends
     - The order is free. It may or may not be counted as a rising edge.


Resets
------

Each domain has its own reset pin, and either can be asserted alone. A reset
pin must stay low for at least four cycles of its clock. For each domain, A0 is
the first edge of its clock at which its reset pin is sampled low, and B0 the
first edge at which it is sampled high again. The logic of the domain is in
reset from edge A3 to edge B2. A transfer can still complete at A2, and no port
of the domain completes a transfer from A3 to B3. The readies are high again
from the cycle after B3, so a beat or request that is valid at B4 is accepted
at B4. The internal sequence is given in the specification.

After power-up the flops hold no defined value. Until a domain's first reset
has acted, each handshake output of that domain (the readies and valids of
both streams and of both column buses) keeps its power-up value up to A2, and
``north_axil_reset_n`` up to A3. A transfer can therefore complete before the
first reset has acted, and ``north_axil_reset_n`` can be low for up to three
cycles before its first low of at least four, which starts in the cycle after
A3. The chip must hold ``reset_n`` and ``south_axil_reset_n`` low from
power-up for at least four cycles of their clocks, as for every reset, and
must not act on a transfer that the macro makes before the first A3 of that
domain.

Reset of the clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==================================================================
port or register                   outcome
=================================  ==================================================================
``pyr_tready``                     Low from the cycle after A2, high from the cycle after B3. The
                                   first beat can be accepted at B4.
frame in progress                  Abandoned and not counted. From B4, beats are discarded until
                                   ``pyr_tuser``. The next frame goes into set 0 and is good frame 0.
reference                          Lost. The first good frame after the reset starts no estimation.
``vec_tvalid``                     Low from the cycle after A2. A record not transferred by A2 is
                                   withdrawn, and the rest of the estimation is never sent. No ``vec_tlast`` comes for it.
``STATUS`` bits 3:0                0 from A3.
``clk`` counters                   0 from A3.
``COUNTER_CLEAR``                  A write during the reset is answered OKAY. Bit 0 has no
                                   effect, and bit 1 clears ``FRAME_SYNC_COUNT`` as usual.
column bus, ``CONTROL``,           Unaffected. Reads and writes go on as usual.
``PEAK_THRESHOLD``,
``FRAME_SYNC_COUNT``,
``STATUS`` bits 5:4
=================================  ==================================================================

Reset of the axil_clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges in this table are ``axil_clk`` edges.

=================================  ==================================================================
port or register                   outcome
=================================  ==================================================================
``south_axil_awready``,            Low from the cycle after A2, high from the cycle after B3. The
``south_axil_wready``,             first request can be accepted at B4.
``south_axil_arready``
``south_axil_bvalid``,             Low from the cycle after A2. Requests accepted before get no
``south_axil_rvalid``              response.
``north_axil_awvalid``,            Low from the cycle after A2. Forwarded requests are abandoned.
``north_axil_wvalid``,
``north_axil_arvalid``,
``north_axil_bready``,
``north_axil_rready``
``north_axil_reset_n``             Low from the cycle after A3, high from the cycle after B3.
``north_frame_sync``               Unaffected. Repeats ``south_frame_sync`` one edge later.
``north_strap``                    Unaffected. The instance number plus one.
instance number                    Unaffected. The registered ``south_strap``.
``CONTROL``, ``PEAK_THRESHOLD``    Reset values from A3.
``FRAME_SYNC_COUNT``               0 from A3.
pyramid stream, vector stream      Unaffected. A running estimation keeps its shadowed settings.
                                   For the settings of an estimation, the reset acts as a write
                                   whose AW and B transfers are at A3, with the reset values
                                   enable 1 and threshold 2048.
``clk`` counters, ``STATUS``       Unaffected, and not cleared.
bits 3:0
=================================  ==================================================================

Data outputs (addresses, data, strobes and responses) carry no meaning while
their valid is low, in reset or not.


Test pins
---------

``scan_enable`` and ``test_mode`` are 0 in functional use. Each is registered
once on ``clk``, and a change takes effect one ``clk`` edge after it is
sampled. With ``test_mode`` at 1, the clock gates are open and both reset
synchronizers follow their pins directly, so that scan capture controls the
resets. With ``scan_enable`` at 1, the eight chains shift from
``south_scan_in`` to ``north_scan_out``. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``axil_clk``.
