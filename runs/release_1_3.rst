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
               or the masked bit 0 (the frame sync from the D
               pin of ``frame_sync_previous`` since the second
               run)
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

Review
------

The specification change, the RTL patch and this plan were reviewed before
flow/eco1.tcl was written, by working collisions on the counter, the resets of
both domains, the polarity of every net that the plan uses, the frozen list and
the timing of the new logic through cases. The review ran the plan's gates in
memory on a copy of release 1.2's database (worst slacks unchanged at every
corner, hold of the new paths at least 23 ps at FF, 81 ps of slew on the
14-load ``keep`` net at SS) and legalized them with every base cell locked.
It found four faults, DR-18 to DR-21 of the design review: the plan's count of
changed nets (37, where its own list gives 38, so the ``nets_rerouted`` bound
became 131 before the first run), an old row of the specification that
contradicted the new one for a read after a clear, no stated outcome for a
read whose AR transfer falls on the clear's B transfer, and the timing figures
above, which this record now gives corrected. The bench change was written
afterwards and was not part of that review.

Bench change
------------

The bench part of eco/eco1.patch was written from the specification change.
It moves two expectations: ``ID_VALUE`` becomes 0x4D450101, and the bench's
frame-sync model returns to 0 after an OKAY local write of ``COUNTER_CLEAR``
with ``wstrb[0]`` and bit 1 set. Of the existing writes of ``COUNTER_CLEAR``,
only 0xFFFFFFFE with strobe 0xF has bit 1 set, and ``FRAME_SYNC_COUNT`` is
still 0 there, so no existing read moves. No check was removed or made weaker.

The new checks are in ``counters``: bit 1 alone (cleared on the first read
after B, then counting again, with the ``clk`` counters unchanged), writes that
clear nothing (bit 1 with ``wstrb[0]`` low, 0xFFFFFFFC, writes of
``FRAME_SYNC_COUNT`` and ``CONTROL``), both bits in one write, clears written
during a ``clk`` reset (bit 0 has no effect after the reset, bit 1 clears), a
rising edge swept over 16 offsets across a clear (an edge counted before the
W transfer is cleared, one at or after B counts, the outcome is monotonic, and
the count never exceeds 1), and a pulse train across a clear. ``reset_axil``
gains a clear after the column-bus reset. On the patched copy all 12 runs pass
(``signoff run signoff/motion_estimator_eco1.toml --only design,bench``), and
with release 1.2's ``control_regs`` put back 5 runs fail: workload, reset_clk,
column_bus and reset_axil on ``ID``, counters on
``FRAME_SYNC_COUNT right after its clear read at 024: 00000002 response 0,
expected 00000000``. Hand-made variants of ``control_regs`` showed the sweep
catching a clear that acts after B. The planted fault ``release_control_regs``
of the ECO configuration holds the first case.

The bench diff in full:

.. code-block:: diff

   --- a/tb/motion_estimator_tb.sv
   +++ b/tb/motion_estimator_tb.sv
   @@ -28,7 +28,7 @@
      localparam logic [9:0] WAIT_COUNT_OFFSET = 10'h020;
      localparam logic [9:0] FRAME_SYNC_COUNT_OFFSET = 10'h024;
      localparam logic [9:0] COUNTER_CLEAR_OFFSET = 10'h028;
   -  localparam logic [31:0] ID_VALUE = 32'h4D450100;
   +  localparam logic [31:0] ID_VALUE = 32'h4D450101;
      localparam logic [1:0] OKAY = 2'b00;
      localparam logic [1:0] SLVERR = 2'b10;
    
   @@ -282,6 +282,8 @@
      logic [31:0] r_pending_data = 0;
      logic [1:0] r_pending_response = 0;
      logic previous_frame_sync = 0;
   +  int frame_sync_edges [LOG_DEPTH];
   +  int frame_sync_events = 0;
      logic held_aw = 0;
      int axil_resets = 0;
      logic [3:0] axil_reported = 0;
   @@ -305,6 +307,7 @@
          expected_records[i] = 0;
        for (int i = 0; i < LOG_DEPTH; i++) begin
          line_error_cycles[i] = 0;
   +      frame_sync_edges[i] = 0;
          read_data_log[i] = 0;
          read_response_log[i] = 0;
          write_response_log[i] = 0;
   @@ -873,8 +876,11 @@
            fail("north_axil_reset_n low with no south_axil_reset_n");
          if (!axil_near_reset && north_frame_sync != previous_frame_sync)
            fail($sformatf("north_frame_sync %0d, south_frame_sync one cycle earlier %0d", north_frame_sync, previous_frame_sync));
   -      if (!axil_near_reset && south_frame_sync && !previous_frame_sync)
   +      if (!axil_near_reset && south_frame_sync && !previous_frame_sync) begin
            frame_sync_model++;
   +        frame_sync_edges[frame_sync_events % LOG_DEPTH] = axil_cycle_count;
   +        frame_sync_events++;
   +      end
          if (strap_stable_edges >= 4 && north_strap != previous_strap + 2'd1)
            fail($sformatf("north_strap %0d with south_strap %0d", north_strap, previous_strap));
        end
   @@ -900,6 +906,13 @@
        repeat (count) axil_cycle();
      endtask
    
   +  task automatic frame_sync_pulse();
   +    south_frame_sync = 1;
   +    axil_cycles(2);
   +    south_frame_sync = 0;
   +    axil_cycles(2);
   +  endtask
   +
      function automatic logic [11:0] local_address(input logic [9:0] offset);
        return {south_strap, offset};
      endfunction
   @@ -994,6 +1007,8 @@
          fail($sformatf("write of %08h to %03h (strobe %b): response %0d, expected %0d", data, address, strobe, response, want_response));
        if (address[11:10] == south_strap && address[9:0] == CONTROL_OFFSET && strobe[0] && response == OKAY)
          control_enable = data[0];
   +    if (address[11:10] == south_strap && address[9:2] == COUNTER_CLEAR_OFFSET[9:2] && strobe[0] && data[1] && response == OKAY)
   +      frame_sync_model = 0;
      endtask
    
      task automatic read_check(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
   @@ -1441,6 +1456,12 @@
        read_check({south_strap + 2'd1, 10'h040}, {8'h6E, south_strap + 2'd1, 10'h040, south_strap + 2'd1, 10'h040},
                   32'hFFFFFFFF, OKAY, "forwarded after axil reset");
        wait_estimations(1);
   +
   +    // frame sync clear after axil reset
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT counting after axil reset");
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, OKAY);
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT cleared after axil reset");
        check_registers();
      endtask
    
   @@ -1726,6 +1747,10 @@
        longint response_cycle;
        longint event_cycle;
        int expected_count;
   +    int sync_results [96];
   +    int first_sync_counting;
   +    int counted_edge;
   +    logic [31:0] early_value;
        load_case("pan");
        watchdog_limit = 400000;
        write_check(local_address(CONTROL_OFFSET), 32'h0, 4'hF, OKAY);
   @@ -1796,6 +1821,60 @@
        send_beat(1'b1, 1'b1);
        check_registers();
    
   +    // bit 1 alone
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT before its clear");
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, OKAY);
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT right after its clear");
   +    check_registers();
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT one rising edge after its clear");
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT two rising edges after its clear");
   +
   +    // writes that clear nothing
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h3, 4'b1110, OKAY);
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'hFFFFFFFC, 4'hF, OKAY);
   +    write_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'hFFFFFFFF, 4'hF, OKAY);
   +    write_check(local_address(CONTROL_OFFSET), 32'h2, 4'hF, OKAY);
   +    read_check(local_address(CONTROL_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "CONTROL with bit 1 written");
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after writes that clear nothing");
   +    check_registers();
   +
   +    // bits 0 and 1 in one write
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h3, 4'hF, OKAY);
   +    abandon_counts();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after a clear of both");
   +    check_registers();
   +    send_beat(1'b1, 1'b1);
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT counting after a clear of both");
   +    check_registers();
   +
   +    // clears written in a clk reset
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT before a clk reset");
   +    reset_n = 0;
   +    clk_cycles(8);
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, OKAY);
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after bit 0 alone in clk reset");
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, OKAY);
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after its clear in clk reset");
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT counting in clk reset");
   +    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h3, 4'hF, OKAY);
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after both clears in clk reset");
   +
   +    // events from B4, none cleared
   +    for (int slot = 0; slot < 16; slot++)
   +      synthetic_beat(slot, 1'b1, 1'b0);
   +    synthetic_beat(16, 1'b0, 1'b1);
   +    reset_n = 1;
   +    stream_beats(SYNTHETIC_BASE, 17);
   +    if (line_error_model != 16)
   +      fail($sformatf("bench: %0d line errors after the clk reset", line_error_model));
   +    check_registers();
   +
        // wrap from 0xFFFF
        write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'b0001, OKAY);
        abandon_counts();
   @@ -1880,6 +1959,90 @@
        abandon_counts();
        line_error_model = int'(value);
        check_registers();
   +
   +    // one rising edge swept across a frame sync clear
   +    for (int i = 0; i < 96; i++)
   +      sync_results[i] = -1;
   +    for (int offset = 0; offset < 16; offset++) begin
   +      frame_sync_pulse();
   +      read_check(local_address(FRAME_SYNC_COUNT_OFFSET), frame_sync_model, 32'hFFFFFFFF, OKAY,
   +                 "FRAME_SYNC_COUNT before a swept clear");
   +      events_before = frame_sync_events;
   +      fork
   +        begin
   +          axil_cycles(6);
   +          axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, response);
   +          read_value(local_address(FRAME_SYNC_COUNT_OFFSET), early_value);
   +        end
   +        begin
   +          axil_cycles(offset);
   +          south_frame_sync = 1;
   +          axil_cycles(2);
   +          south_frame_sync = 0;
   +        end
   +      join
   +      axil_cycles(4);
   +      read_value(local_address(FRAME_SYNC_COUNT_OFFSET), value);
   +      counted_edge = frame_sync_edges[events_before % LOG_DEPTH] + 1;
   +      delta = counted_edge - south_w_edge + 16;
   +      if (frame_sync_events != events_before + 1)
   +        fail("bench: the sweep pulse made no rising edge");
   +      if (response != OKAY)
   +        fail($sformatf("clear of FRAME_SYNC_COUNT in the sweep: response %0d", response));
   +      if (value > 1)
   +        fail($sformatf("FRAME_SYNC_COUNT %0d after its clear and one rising edge", value));
   +      if (counted_edge < south_w_edge && value != 0)
   +        fail($sformatf("a rising edge counted %0d edges before the clear's W transfer was not cleared", south_w_edge - counted_edge));
   +      if (counted_edge >= south_b_edge && value != 1)
   +        fail($sformatf("a rising edge counted %0d edges after the clear's B transfer was lost", counted_edge - south_b_edge));
   +      if (early_value > value)
   +        fail($sformatf("FRAME_SYNC_COUNT read %0d right after the clear's B transfer and %0d later", early_value, value));
   +      if (delta >= 0 && delta < 96) begin
   +        if (sync_results[delta] >= 0 && sync_results[delta] != int'(value))
   +          fail($sformatf("a rising edge counted %0d edges after the clear's W transfer gave %0d and %0d", delta - 16,
   +                         sync_results[delta], value));
   +        sync_results[delta] = int'(value);
   +      end
   +      frame_sync_model = int'(value);
   +    end
   +    first_sync_counting = -100;
   +    for (int i = 0; i < 96; i++) begin
   +      if (sync_results[i] == 1 && first_sync_counting < -16)
   +        first_sync_counting = i - 16;
   +      if (sync_results[i] == 0 && first_sync_counting >= -16)
   +        fail($sformatf("a rising edge counted %0d edges after the clear's W transfer was cleared, one at %0d counted", i - 16,
   +                       first_sync_counting));
   +    end
   +    $display("FIGURE frame_sync_clear_edges %0d", first_sync_counting);
   +    if (first_sync_counting < -16)
   +      fail("no rising edge of frame sync after a clear was counted");
   +
   +    // rising edges every other cycle across the clear
   +    events_before = frame_sync_events;
   +    fork
   +      for (int pulse = 0; pulse < 12; pulse++) begin
   +        south_frame_sync = 1;
   +        axil_cycle();
   +        south_frame_sync = 0;
   +        axil_cycle();
   +      end
   +      begin
   +        axil_cycles(9);
   +        axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, response);
   +      end
   +    join
   +    axil_cycles(4);
   +    read_value(local_address(FRAME_SYNC_COUNT_OFFSET), value);
   +    expected_count = 0;
   +    for (int i = events_before; i < frame_sync_events; i++)
   +      if (frame_sync_edges[i % LOG_DEPTH] + 1 >= south_w_edge + first_sync_counting)
   +        expected_count++;
   +    if (int'(value) != expected_count)
   +      fail($sformatf("FRAME_SYNC_COUNT %0d after its clear inside a pulse train, %0d rising edges counted at or after the clear",
   +                     value, expected_count));
   +    frame_sync_model = int'(value);
   +    frame_sync_pulse();
   +    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), frame_sync_model, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after a pulse train");
      endtask
    
      task automatic abandon_counts();

ECO run on release 1.2's database
---------------------------------

The first run of flow/eco1.tcl (``make eco1 THREADS=12``, 25 minutes, at
commit f53e851) started from a copy of the thirteenth run's build folder, whose
databases are release 1.2's (ECO database 97fc5f09d29c). From its log:

.. code-block:: text

   eco1: before the change
   worst slack max 37.7
   worst slack min 6.6
   eco1: 11 cells added, 16 reset masks moved
   eco1: 5374 filler and decap cells lifted, 16 gave way to new cells
   eco1: 38 nets with changed pins routed again
   eco1: 0 router markers
   eco1: after the change
   worst slack max 37.5
   worst slack min 6.7

The router stopped on no pin, so one session served. The new cells lie in the
middle of the die's height, 217 to 227 um up, between the column slice's
registers and ``control_regs``, at most 14 um from where the plan's mean
position put them.

The Liberty views of this run, compared with release 1.2's arc by arc, moved
by at most 6 ps except on ``north_frame_sync``, whose clock-to-output rose by
73 ps at SS (cell_rise 457.8 to 530.6 ps at the smallest load), 46 ps at TT
and 32 ps at FF. The AO31 took the frame sync from the top-level net
``frame_sync``, which the column slice drives with an INVx1 that also feeds
the output towards ``north_frame_sync``, and the new 200 um branch to the
middle of the die loaded it. The port kept 792 ps of slack against its budget
(864 before) and the seam 1,162 ps of setup (1,214 before), so no check
failed, but the chip would see a changed arc on a column-bus output. The
second run takes the frame sync from the D pin of ``frame_sync_previous``
instead, a net inside ``control_regs`` that reaches no port (the script
checks that). Run by hand with the flow of 69b77c5 into a scratch folder,
from the same database, it gave the same 11 cells and 38 nets, 0 router
markers, worst slacks of +37.6 and +6.7 ps in the flow's report, and a
``north_frame_sync`` arrival of 506.0 ps at SS against release 1.2's 500.1 ps
(572.8 ps in the first run). Its Liberty views differ from release 1.2's
by at most 5.8 ps on any arc (``pyr_tdata[52]`` setup at SS, where the
router moved a neighbouring wire; ``north_frame_sync`` 5.6 ps), and they are
the committed views/eco1 (commit after 69b77c5). ``signoff run signoff/motion_estimator_eco1.toml`` on that
build failed on two items, and every own script passed. ``frozen`` rejected
the ``except`` list of the 16 filler cells that gave way, because sign-off
counts no filler cell (they have no pins), so the list was dropped.
``record`` had no row for the configuration yet, and a run with ``--record``
wrote it. The abstract LEF of the ECO equals release 1.2's byte for byte.

=============================================  ===================  =====================
figure                                         goal                 ECO run
=============================================  ===================  =====================
``cells_added``                                at most 14           11
``cells_removed``, ``cells_resized``           none set             0, 0
``cells_moved``                                0                    0
``nets_rerouted``                              at most 131          114
setup at SS, TT, FF (ps)                       37.7, 98.9, 131.9    37.5, 98.9, 131.7
                                               within 2
hold at SS, TT, FF (ps)                        29.3, 14.9, 6.6      29.3, 15.1, 6.7
                                               within 2
power (mW)                                     95.66 within 1%      95.66 (+0.001)
static IR drop, VDD                            0.833% within 1%     0.833% (5.83 mV)
mean clock arrival, clk and axil_clk, SS (ps)  272.7, 200.8         272.3, 201.6
                                               within 1
mean clock arrival, clk and axil_clk, FF (ps)  186.9, 146.9         186.6, 147.7
                                               within 1
clock skew, sign-off (ps)                      44.1 within 1        44.2
=============================================  ===================  =====================

The own scripts against release 1.2 (thirteenth run):

==============================================  ==============================  ==============================
script                                          release 1.2                     ECO run
==============================================  ==============================  ==============================
``clock_tree.tcl`` SS, insertion/skew (ps)      clk 319.3/45.8,                 clk 319.0/45.8,
                                                axil_clk 237.2/37.6             axil_clk 237.4/36.7
``clock_tree.tcl`` FF, insertion/skew (ps)      clk 225.4/39.9,                 clk 225.1/39.9,
                                                axil_clk 180.1/41.3             axil_clk 180.3/41.3
``slvt_share.py``                               779 of 52,940 (1.5%)            779 of 52,951 (1.5%)
``pin_match.py``, LEF and GDS                   118 pairs, 0 nm                 118 pairs, 0 nm
``scan_shift.py``                               8 of 8 chains                   8 of 8 chains
``xcheck_reset.py``                             0 of 19 unknown                 0 of 19 unknown
``abutted_timing.tcl``, worst seam hold (ps)    118.8                           118.4
``liberty_arcs.tcl``, SS (ps)                   2.1                             2.1
==============================================  ==============================  ==============================

Every clock figure stays within 1 ps of release 1.2's. Of the 114 nets whose
wiring changed, 76 were not among the 38 that the stage routed again: the
detailed router moved them to clear its own violations, some of them clock
wires, which is why the arrivals shift by a fraction of a picosecond.

Weaknesses and what was not checked
-----------------------------------

* The specification lets a write take effect at any edge from its later AW or
  W transfer up to its B transfer. A clear that wins a collision with a
  counted rising edge therefore looks, at the ports, the same as a clear that
  takes effect one edge later, and the bench cannot catch it. The equivalence
  checks tie the netlist to the patched RTL, whose clear branch loads the
  counted edge, but no simulation shows that collision.
* A bit-1 clear accepted just before a column-bus reset is not tested. Its
  stated outcome, 0 from A3, is the reset's own.
* A read whose AR transfer falls on the clear's B transfer (DR-20) is not
  tested. The bench reads in the first cycle after B.
* The gate count that sets the cell budget (7) is a judgement: ABC maps the
  whole module afresh, so the module shrinks by 18 cells while the counter's
  cones grow by 7 and the read multiplexer's cone shrinks by 3.
* As for release 1.2, 21 of 23,787 compare points of the RTL comparison rest
  on 20,000 random cycles, and the DRC deck ran on 118 of the die's 588
  windows.
* The bench's north neighbour takes its first reset to be the first low of
  ``north_axil_reset_n`` that lasts at least four edges, so it rests on the
  specification's four-cycle minimum reset (runs/release_1_2.rst).

Fourteenth routed run: the release build
----------------------------------------

One ``make signoff THREADS=12`` from a clean clone of 69b77c5, with build/
empty, started at 07:01 UTC. At 08:28, while release 1.2's views were being
written, the clone was fast-forwarded to 7dd87a9. The commits in between
change only the README, this record and views/eco1 (the ECO views of the
second run), which no stage reads and the ECO's ``rebuilt`` check compares, so
the run is one of 7dd87a9 as well.

Release 1.2's databases came out with their digests: ECO database
97fc5f09d29c, GDS 1995fd15ed55, netlist 737d678fd5cf, the flow's SPEF
40a5aea49d9d (the route and clock-tree databases also equal the thirteenth
run's). Its sign-off ended in SIGNOFF PASS (31 passed; not applicable: frozen,
antenna, levels) with every own script passing and the thirteenth run's
figures. The ECO stage needed one session, and its database equals the one of
the second ECO run (4c3fcc347a2a), so its views equal the committed
views/eco1.

The ECO's sign-off ended in SIGNOFF PASS (32 passed, the record check
included; not applicable: antenna, levels), every own script passed on both
databases, and ``make`` exited 0 after 205 minutes (07:01 to 10:26 UTC). The
ECO's digests are: database 4c3fcc347a2a, GDS 640a7f13ed17, netlist
72c4cc2ff2c8, the flow's SPEF 784e45880e2d. Beside the build,
``signoff run --release -j 6`` passed on both configurations
(motion_estimator: SIGNOFF PASS, faults 11 of 11, 60 minutes;
motion_estimator_eco1: SIGNOFF PASS, faults 1 of 1, 49 minutes), with
signoff/pending empty. Release 1.3 is declared at 7dd87a9.

=============================================  ===================  =====================
figure                                         goal                 fourteenth run
=============================================  ===================  =====================
``cells_added``                                at most 14           11
``cells_removed``, ``cells_resized``           none set             0, 0
``cells_moved``                                0                    0
``nets_rerouted``                              at most 131          113
setup at SS, TT, FF (ps)                       37.7, 98.9, 131.9    37.5, 99.5, 132.0
                                               within 2
hold at SS, TT, FF (ps)                        29.3, 14.9, 6.6      29.3, 15.1, 6.7
                                               within 2
power (mW)                                     95.66 within 1%      95.66 (+0.001)
static IR drop, VDD                            0.833% within 1%     0.833% (5.83 mV)
mean clock arrival, clk and axil_clk, SS (ps)  272.7, 200.8         272.4, 201.6
                                               within 1
mean clock arrival, clk and axil_clk, FF (ps)  186.9, 146.9         186.6, 147.7
                                               within 1
clock skew, sign-off (ps)                      44.1 within 1        44.2
=============================================  ===================  =====================

``scripts/clock_tree.tcl`` gave clk 319.1/45.9 and axil_clk 237.4/36.7 ps at
SS, clk 225.1/39.9 and axil_clk 180.3/41.3 ps at FF (insertion/skew), within
1 ps of release 1.2's. The seam's worst hold is 118.4 ps (118.8), its
northward setup 1,213.9 ps as in release 1.2, and the Liberty arcs agree with
the extracted timing within 2.1, 1.9 and 1.8 ps. CI (``.ci/run`` on a clean
clone of 69b77c5 with an empty HOME) passed 5 of 5 steps in 788 s, while this
build routed beside it.
