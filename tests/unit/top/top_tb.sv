`timescale 1ns / 1ps

module top_tb;

  parameter int LANES = 1;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 1024;
  localparam int TILES = 59;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic reset_n = 1'b0;
  logic axil_reset_n = 1'b0;

  logic [63:0] pyr_tdata = '0;
  logic        pyr_tvalid = 1'b0;
  logic        pyr_tuser = 1'b0;
  logic        pyr_tlast = 1'b0;
  logic        pyr_tready;
  logic [31:0] vec_tdata;
  logic        vec_tvalid;
  logic        vec_tlast;
  logic        vec_tready = 1'b0;

  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic        axil_wvalid = 1'b0;
  logic [11:0] north_axil_awaddr;
  logic        north_axil_awvalid;
  logic [31:0] north_axil_wdata;
  logic [3:0]  north_axil_wstrb;
  logic        north_axil_wvalid;
  logic        north_axil_bready;
  logic [11:0] north_axil_araddr;
  logic        north_axil_arvalid;
  logic        north_axil_rready;
  logic        north_axil_reset_n;
  logic        north_frame_sync;
  logic [1:0]  north_strap;
  logic [7:0]  north_scan_out;
  logic        south_axil_awready;
  logic        south_axil_wready;
  logic [1:0]  south_axil_bresp;
  logic        south_axil_bvalid;
  logic        south_axil_arready;
  logic [31:0] south_axil_rdata;
  logic [1:0]  south_axil_rresp;
  logic        south_axil_rvalid;

  motion_estimator #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .reset_n            (reset_n),
    .scan_enable        (1'b0),
    .test_mode          (1'b0),
    .pyr_tdata          (pyr_tdata),
    .pyr_tvalid         (pyr_tvalid),
    .pyr_tuser          (pyr_tuser),
    .pyr_tlast          (pyr_tlast),
    .pyr_tready         (pyr_tready),
    .vec_tdata          (vec_tdata),
    .vec_tvalid         (vec_tvalid),
    .vec_tlast          (vec_tlast),
    .vec_tready         (vec_tready),
    .south_axil_awaddr  (axil_awaddr),
    .south_axil_awvalid (axil_awvalid),
    .south_axil_awready (south_axil_awready),
    .south_axil_wdata   (axil_wdata),
    .south_axil_wstrb   (4'b1111),
    .south_axil_wvalid  (axil_wvalid),
    .south_axil_wready  (south_axil_wready),
    .south_axil_bresp   (south_axil_bresp),
    .south_axil_bvalid  (south_axil_bvalid),
    .south_axil_bready  (1'b1),
    .south_axil_araddr  (12'd0),
    .south_axil_arvalid (1'b0),
    .south_axil_arready (south_axil_arready),
    .south_axil_rdata   (south_axil_rdata),
    .south_axil_rresp   (south_axil_rresp),
    .south_axil_rvalid  (south_axil_rvalid),
    .south_axil_rready  (1'b1),
    .south_axil_reset_n (axil_reset_n),
    .south_frame_sync   (1'b0),
    .south_strap        (2'd0),
    .south_scan_in      (8'd0),
    .north_axil_awaddr  (north_axil_awaddr),
    .north_axil_awvalid (north_axil_awvalid),
    .north_axil_awready (1'b0),
    .north_axil_wdata   (north_axil_wdata),
    .north_axil_wstrb   (north_axil_wstrb),
    .north_axil_wvalid  (north_axil_wvalid),
    .north_axil_wready  (1'b0),
    .north_axil_bresp   (2'd0),
    .north_axil_bvalid  (1'b0),
    .north_axil_bready  (north_axil_bready),
    .north_axil_araddr  (north_axil_araddr),
    .north_axil_arvalid (north_axil_arvalid),
    .north_axil_arready (1'b0),
    .north_axil_rdata   (32'd0),
    .north_axil_rresp   (2'd0),
    .north_axil_rvalid  (1'b0),
    .north_axil_rready  (north_axil_rready),
    .north_axil_reset_n (north_axil_reset_n),
    .north_frame_sync   (north_frame_sync),
    .north_strap        (north_strap),
    .north_scan_out     (north_scan_out)
  );

  // clocks with aligned rising edges
  always #0.5 clk = ~clk;
  always #1.0 axil_clk = ~axil_clk;

  // case files
  logic [67:0] beats [MAX_BEATS];
  logic [31:0] expected [MAX_RECORDS];
  logic [31:0] counts [2];
  string       case_path;
  int          beat_count;
  int          record_count;
  int          stall_percent;
  int          backpressure_percent;
  int          seed;
  int          hold_cycles;
  int          reset_cycle;
  int          threshold;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/pan";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("backpressure=%d", backpressure_percent)) begin
      backpressure_percent = 0;
    end
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 0;
    end
    if (!$value$plusargs("threshold=%d", threshold)) begin
      threshold = -1;
    end
    if (!$value$plusargs("reset=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({case_path, "/counts.hex"}, counts);
    beat_count = int'(counts[0]);
    record_count = int'(counts[1]);
    $readmemh({case_path, "/beats.hex"}, beats, 0, beat_count - 1);
    if (record_count > 0) begin
      $readmemh({case_path, "/records.hex"}, expected, 0, record_count - 1);
    end
    $display("case %s: %0d beats, %0d records, LANES %0d", case_path, beat_count, record_count, LANES);
  end

  // reset
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a reset in mid-run starts the case again from its first beat
  logic replay = 1'b0;

  // peak threshold written through the column bus before the first frame
  initial begin
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    axil_reset_n = 1'b1;
    if (threshold >= 0) begin
      repeat (4) @(negedge axil_clk);
      axil_awaddr = 12'h008;
      axil_wdata = 32'(threshold);
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
      while (axil_awvalid || axil_wvalid) begin
        logic address_taken;
        logic data_taken;
        address_taken = axil_awvalid && south_axil_awready;
        data_taken = axil_wvalid && south_axil_wready;
        @(negedge axil_clk);
        if (address_taken) axil_awvalid = 1'b0;
        if (data_taken) axil_wvalid = 1'b0;
      end
      while (!south_axil_bvalid) @(negedge axil_clk);
      $display("peak threshold %0d written, response %0d", threshold, south_axil_bresp);
    end
    if (reset_cycle > 0) begin
      wait (cycle >= reset_cycle);
      @(negedge clk);
      reset_n = 1'b0;
      replay = 1'b1;
      $display("clk reset at cycle %0d after %0d records", cycle, record_index);
      repeat (8) @(negedge clk);
      reset_n = 1'b1;
      replay = 1'b0;
    end
  end

  // pyramid stream, driven between clock edges
  int  beat_index = 0;
  logic beat_taken = 1'b0;
  int  last_beat_cycle = 0;

  always @(negedge clk) begin
    if (replay) begin
      beat_index = 0;
      beat_taken = 1'b0;
    end
    if (beat_taken) begin
      beat_index = beat_index + 1;
      if (beat_index == beat_count) begin
        last_beat_cycle = cycle;
      end
    end
    if (!reset_n || beat_index >= beat_count || ($urandom % 100) < stall_percent) begin
      pyr_tvalid = 1'b0;
    end else begin
      pyr_tvalid = 1'b1;
      {pyr_tuser, pyr_tlast} = beats[beat_index][65:64];
      pyr_tdata = beats[beat_index][63:0];
    end
    beat_taken = pyr_tvalid && pyr_tready;
  end

  // vector records
  int record_index = 0;
  int misses = 0;
  int start_cycle = 0;
  int previous_cycle = 0;
  int worst_tile = 0;
  int worst_frame = 0;
  int tile_cycles [TILES];
  int child_gap = -1;

  always @(negedge clk) begin
    vec_tready = reset_n && cycle >= hold_cycles && ($urandom % 100) >= backpressure_percent;
  end

  always @(posedge clk) begin
    if (dut.estimate_start) begin
      start_cycle <= cycle;
      previous_cycle <= cycle;
    end
    if (dut.u_tile_sequencer.child_waiting && dut.window_valid) begin
      child_gap <= int'(dut.u_tile_sequencer.child_gap);
    end
  end

  always @(negedge clk) begin
    if (replay) begin
      record_index = 0;
    end
    if (vec_tvalid && vec_tready) begin
      int tile;
      tile = int'(vec_tdata[29:24]);
      if (record_index >= record_count) begin
        $display("FAIL record %0d %08x beyond the %0d expected", record_index, vec_tdata, record_count);
        misses = misses + 1;
      end else if (vec_tdata !== expected[record_index]) begin
        $display("FAIL record %0d tile %0d: %08x, expected %08x", record_index, tile, vec_tdata, expected[record_index]);
        misses = misses + 1;
      end
      if (vec_tlast !== (tile == 58)) begin
        $display("FAIL record %0d tile %0d: tlast %0d", record_index, tile, vec_tlast);
        misses = misses + 1;
      end
      if (cycle - previous_cycle > worst_tile) begin
        worst_tile = cycle - previous_cycle;
      end
      if (tile < TILES) begin
        tile_cycles[tile] = cycle - previous_cycle;
      end
      previous_cycle = cycle;
      if (tile == 58) begin
        if (cycle - start_cycle > worst_frame) begin
          worst_frame = cycle - start_cycle;
        end
        $display("estimation done: %0d cycles from start, tile 1 child gap %0d", cycle - start_cycle, child_gap);
      end
      record_index = record_index + 1;
    end
  end

  // end of run
  int quiet = 0;

  always @(posedge clk) begin
    if (beat_index >= beat_count && record_index >= record_count && !dut.busy) begin
      quiet <= quiet + 1;
    end else begin
      quiet <= 0;
    end
    if (quiet == 200 || cycle == 2000000) begin
      if (cycle == 2000000) begin
        $display("FAIL watchdog: %0d of %0d beats, %0d of %0d records", beat_index, beat_count, record_index, record_count);
        misses = misses + 1;
      end
      if (record_index != record_count) begin
        $display("FAIL %0d records received, %0d expected", record_index, record_count);
        misses = misses + 1;
      end
      if (record_count > 0) begin
        $display("tile cycles: tile 0 %0d, tile 1 %0d, tile 2 %0d, tile 10 %0d, tile 58 %0d, worst between records %0d",
                 tile_cycles[0], tile_cycles[1], tile_cycles[2], tile_cycles[10], tile_cycles[58], worst_tile);
        $display("frame cycles: worst %0d", worst_frame);
      end
      if (misses == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL %0d misses", misses);
      end
      $finish;
    end
  end

endmodule
