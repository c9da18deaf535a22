--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -32,7 +32,7 @@
   output logic [15:0] peak_threshold
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4D45_0100;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D45_0101;
   localparam logic [7:0] INDEX_ID = 8'd0;
   localparam logic [7:0] INDEX_CONTROL = 8'd1;
   localparam logic [7:0] INDEX_PEAK_THRESHOLD = 8'd2;
@@ -161,6 +161,8 @@
   always_ff @(posedge axil_clk) begin
     if (axil_rst) begin
       frame_sync_count <= 16'd0;
+    end else if (write & write_index == INDEX_COUNTER_CLEAR & write_strobe[0] & write_data[1]) begin
+      frame_sync_count <= {15'd0, frame_sync & ~frame_sync_previous};
     end else if (frame_sync & ~frame_sync_previous) begin
       frame_sync_count <= frame_sync_count + 16'd1;
     end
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
