module motion_estimator #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        test_mode,

  input  logic [63:0] pyr_tdata,
  input  logic        pyr_tvalid,
  input  logic        pyr_tuser,
  input  logic        pyr_tlast,
  output logic        pyr_tready,

  output logic [31:0] vec_tdata,
  output logic        vec_tvalid,
  output logic        vec_tlast,
  input  logic        vec_tready,

  input  logic [11:0] south_axil_awaddr,
  input  logic        south_axil_awvalid,
  output logic        south_axil_awready,
  input  logic [31:0] south_axil_wdata,
  input  logic [3:0]  south_axil_wstrb,
  input  logic        south_axil_wvalid,
  output logic        south_axil_wready,
  output logic [1:0]  south_axil_bresp,
  output logic        south_axil_bvalid,
  input  logic        south_axil_bready,
  input  logic [11:0] south_axil_araddr,
  input  logic        south_axil_arvalid,
  output logic        south_axil_arready,
  output logic [31:0] south_axil_rdata,
  output logic [1:0]  south_axil_rresp,
  output logic        south_axil_rvalid,
  input  logic        south_axil_rready,
  input  logic        south_axil_reset_n,
  input  logic        south_frame_sync,
  input  logic [1:0]  south_strap,
  input  logic [7:0]  south_scan_in,

  output logic [11:0] north_axil_awaddr,
  output logic        north_axil_awvalid,
  input  logic        north_axil_awready,
  output logic [31:0] north_axil_wdata,
  output logic [3:0]  north_axil_wstrb,
  output logic        north_axil_wvalid,
  input  logic        north_axil_wready,
  input  logic [1:0]  north_axil_bresp,
  input  logic        north_axil_bvalid,
  output logic        north_axil_bready,
  output logic [11:0] north_axil_araddr,
  output logic        north_axil_arvalid,
  input  logic        north_axil_arready,
  input  logic [31:0] north_axil_rdata,
  input  logic [1:0]  north_axil_rresp,
  input  logic        north_axil_rvalid,
  output logic        north_axil_rready,
  output logic        north_axil_reset_n,
  output logic        north_frame_sync,
  output logic [1:0]  north_strap,
  output logic [7:0]  north_scan_out
);

  localparam logic [4:0] LAST_ROW = 5'(32 - LANES);

  // Test control is registered once. The flow connects scan_enable_q to the scan flops.
  logic test_mode_q;
  (* keep *) logic scan_enable_q;

  always_ff @(posedge clk) begin
    test_mode_q <= test_mode;
    scan_enable_q <= scan_enable;
  end

  // scan chains are stitched by the flow
  assign north_scan_out = 8'd0;

  // core reset
  logic rst_port;
  logic rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode_q),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  // column bus and registers

  logic        axil_rst;
  logic [1:0]  instance_number;
  logic        frame_sync;
  logic        local_write;
  logic [9:0]  local_write_address;
  logic [31:0] local_write_data;
  logic [3:0]  local_write_strobe;
  logic        local_write_error;
  logic        local_read;
  logic [9:0]  local_read_address;
  logic [31:0] local_read_data;
  logic        local_read_error;

  column_slice u_column_slice (
    .axil_clk            (axil_clk),
    .test_mode           (test_mode_q),
    .south_axil_awaddr   (south_axil_awaddr),
    .south_axil_awvalid  (south_axil_awvalid),
    .south_axil_awready  (south_axil_awready),
    .south_axil_wdata    (south_axil_wdata),
    .south_axil_wstrb    (south_axil_wstrb),
    .south_axil_wvalid   (south_axil_wvalid),
    .south_axil_wready   (south_axil_wready),
    .south_axil_bresp    (south_axil_bresp),
    .south_axil_bvalid   (south_axil_bvalid),
    .south_axil_bready   (south_axil_bready),
    .south_axil_araddr   (south_axil_araddr),
    .south_axil_arvalid  (south_axil_arvalid),
    .south_axil_arready  (south_axil_arready),
    .south_axil_rdata    (south_axil_rdata),
    .south_axil_rresp    (south_axil_rresp),
    .south_axil_rvalid   (south_axil_rvalid),
    .south_axil_rready   (south_axil_rready),
    .south_axil_reset_n  (south_axil_reset_n),
    .south_frame_sync    (south_frame_sync),
    .south_strap         (south_strap),
    .north_axil_awaddr   (north_axil_awaddr),
    .north_axil_awvalid  (north_axil_awvalid),
    .north_axil_awready  (north_axil_awready),
    .north_axil_wdata    (north_axil_wdata),
    .north_axil_wstrb    (north_axil_wstrb),
    .north_axil_wvalid   (north_axil_wvalid),
    .north_axil_wready   (north_axil_wready),
    .north_axil_bresp    (north_axil_bresp),
    .north_axil_bvalid   (north_axil_bvalid),
    .north_axil_bready   (north_axil_bready),
    .north_axil_araddr   (north_axil_araddr),
    .north_axil_arvalid  (north_axil_arvalid),
    .north_axil_arready  (north_axil_arready),
    .north_axil_rdata    (north_axil_rdata),
    .north_axil_rresp    (north_axil_rresp),
    .north_axil_rvalid   (north_axil_rvalid),
    .north_axil_rready   (north_axil_rready),
    .north_axil_reset_n  (north_axil_reset_n),
    .north_frame_sync    (north_frame_sync),
    .north_strap         (north_strap),
    .axil_rst            (axil_rst),
    .instance_number     (instance_number),
    .frame_sync          (frame_sync),
    .local_write         (local_write),
    .local_write_address (local_write_address),
    .local_write_data    (local_write_data),
    .local_write_strobe  (local_write_strobe),
    .local_write_error   (local_write_error),
    .local_read          (local_read),
    .local_read_address  (local_read_address),
    .local_read_data     (local_read_data),
    .local_read_error    (local_read_error)
  );

  logic        enable;
  logic [15:0] peak_threshold;
  logic        frame_good;
  logic [1:0]  line_error;
  logic        frame_waited;
  logic        reference_valid;
  logic        last_good_set;
  logic        hold_off;
  logic        tile_failed;
  logic        estimate_done;
  logic        busy;

  control_regs u_control_regs (
    .axil_clk        (axil_clk),
    .axil_rst        (axil_rst),
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode_q),
    .write           (local_write),
    .write_address   (local_write_address),
    .write_data      (local_write_data),
    .write_strobe    (local_write_strobe),
    .write_error     (local_write_error),
    .read            (local_read),
    .read_address    (local_read_address),
    .read_data       (local_read_data),
    .read_error      (local_read_error),
    .instance_number (instance_number),
    .frame_sync      (frame_sync),
    .frame_good      (frame_good),
    .line_error      (line_error),
    .frame_waited    (frame_waited),
    .tile_failed     (tile_failed),
    .estimate_done   (estimate_done),
    .busy            (busy),
    .ref_valid       (reference_valid),
    .last_good_set   (last_good_set),
    .hold_off        (hold_off),
    .enable          (enable),
    .peak_threshold  (peak_threshold)
  );

  // pyramid input

  logic                   estimate_start;
  logic                   current_set;
  logic [1:0][2:0]        write_ce;
  logic [1:0][2:0]        write_we;
  logic [1:0][2:0][7:0]   write_addr;
  logic [1:0][2:0][255:0] write_wdata;

  pyramid_writer u_pyramid_writer (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .test_mode       (test_mode_q),
    .pyr_tdata       (pyr_tdata),
    .pyr_tvalid      (pyr_tvalid),
    .pyr_tuser       (pyr_tuser),
    .pyr_tlast       (pyr_tlast),
    .pyr_tready      (pyr_tready),
    .enable          (enable),
    .est_done        (estimate_done),
    .est_start       (estimate_start),
    .est_current_set (current_set),
    .bank_ce         (write_ce),
    .bank_we         (write_we),
    .bank_addr       (write_addr),
    .bank_wdata      (write_wdata),
    .frame_good      (frame_good),
    .line_error      (line_error),
    .frame_waited    (frame_waited),
    .ref_valid       (reference_valid),
    .last_good_set   (last_good_set),
    .hold_off        (hold_off)
  );

  // tile fetch and window

  logic                   fetch_valid;
  logic                   fetch_ready;
  logic [1:0]             fetch_level;
  logic [6:0]             fetch_x;
  logic [6:0]             fetch_y;
  logic                   fetch_set;
  logic [2:0]             fetch_pass;
  logic [1:0][2:0]        read_ce;
  logic [1:0][2:0][7:0]   read_addr;
  logic [1:0][2:0][255:0] bank_rdata;
  logic                   window_valid;
  logic                   window_row_start;
  logic                   window_last;
  logic [4:0]             window_row;
  logic [2:0]             window_pass;
  logic [LANES-1:0][15:0] window_sample;

  tile_fetch #(
    .LANES (LANES)
  ) u_tile_fetch (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode_q),
    .req_valid   (fetch_valid),
    .req_ready   (fetch_ready),
    .req_level   (fetch_level),
    .req_x       (fetch_x),
    .req_y       (fetch_y),
    .req_set     (fetch_set),
    .req_pass    (fetch_pass),
    .bank_ce     (read_ce),
    .bank_addr   (read_addr),
    .bank_rdata  (bank_rdata),
    .s_valid     (window_valid),
    .s_row_start (window_row_start),
    .s_last      (window_last),
    .s_row       (window_row),
    .s_pass      (window_pass),
    .s_sample    (window_sample)
  );

  // The writer and the fetch never meet on a bank, because the stream is held
  // off while an estimation reads.
  logic [1:0][2:0]        bank_ce;
  logic [1:0][2:0]        bank_we;
  logic [1:0][2:0][7:0]   bank_addr;
  logic [1:0][2:0][255:0] bank_wdata;

  assign bank_ce = write_ce | read_ce;
  assign bank_we = write_we;
  assign bank_wdata = write_wdata;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      assign bank_addr[set][bank] = write_ce[set][bank] ? write_addr[set][bank] : read_addr[set][bank];
    end
  end

  pyramid_ram u_pyramid_0_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0][0]),
    .we    (bank_we[0][0]),
    .addr  (bank_addr[0][0]),
    .wdata (bank_wdata[0][0]),
    .rdata (bank_rdata[0][0])
  );

  pyramid_ram u_pyramid_0_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[0][1]),
    .we    (bank_we[0][1]),
    .addr  (bank_addr[0][1]),
    .wdata (bank_wdata[0][1]),
    .rdata (bank_rdata[0][1])
  );

  pyramid_ram u_pyramid_0_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[0][2]),
    .we    (bank_we[0][2]),
    .addr  (bank_addr[0][2]),
    .wdata (bank_wdata[0][2]),
    .rdata (bank_rdata[0][2])
  );

  pyramid_ram u_pyramid_1_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[1][0]),
    .we    (bank_we[1][0]),
    .addr  (bank_addr[1][0]),
    .wdata (bank_wdata[1][0]),
    .rdata (bank_rdata[1][0])
  );

  pyramid_ram u_pyramid_1_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1][1]),
    .we    (bank_we[1][1]),
    .addr  (bank_addr[1][1]),
    .wdata (bank_wdata[1][1]),
    .rdata (bank_rdata[1][1])
  );

  pyramid_ram u_pyramid_1_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[1][2]),
    .we    (bank_we[1][2]),
    .addr  (bank_addr[1][2]),
    .wdata (bank_wdata[1][2]),
    .rdata (bank_rdata[1][2])
  );

  // engine input, windowed tiles or the corner turn

  logic                   stream_valid;
  logic                   stream_row_start;
  logic [2:0]             stream_pass;
  logic [4:0]             stream_row;
  logic [LANES-1:0][15:0] stream_re;
  logic [LANES-1:0][15:0] stream_im;

  logic                   engine_in_valid;
  logic                   engine_in_row_start;
  logic [2:0]             engine_in_pass;
  logic [4:0]             engine_in_row;
  logic [LANES-1:0][15:0] engine_in_re;
  logic [LANES-1:0][15:0] engine_in_im;

  assign engine_in_valid = window_valid || stream_valid;
  assign engine_in_row_start = window_valid ? window_row_start : stream_row_start;
  assign engine_in_pass = window_valid ? window_pass : stream_pass;
  assign engine_in_row = window_valid ? window_row : stream_row;
  assign engine_in_re = window_valid ? window_sample : stream_re;
  assign engine_in_im = window_valid ? '0 : stream_im;

  logic                   engine_valid;
  logic                   engine_row_start;
  logic [4:0]             engine_pos;
  logic [7:0]             engine_tag;
  logic [2:0]             engine_pass;
  logic [4:0]             engine_row;
  logic [LANES-1:0][15:0] engine_re;
  logic [LANES-1:0][15:0] engine_im;

  fft_engine #(
    .LANES     (LANES),
    .TAG_WIDTH (8)
  ) u_fft_engine (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode_q),
    .in_valid      (engine_in_valid),
    .in_row_start  (engine_in_row_start),
    .in_inverse    (engine_in_pass == 3'd5 || engine_in_pass == 3'd6),
    .in_tag        ({engine_in_pass, engine_in_row}),
    .in_re         (engine_in_re),
    .in_im         (engine_in_im),
    .out_valid     (engine_valid),
    .out_row_start (engine_row_start),
    .out_pos       (engine_pos),
    .out_tag       (engine_tag),
    .out_re        (engine_re),
    .out_im        (engine_im)
  );

  assign engine_pass = engine_tag[7:5];
  assign engine_row = engine_tag[4:0];

  // cross-power of pass 4, one normalizer per lane

  logic [LANES-1:0][15:0] reference_re;
  logic [LANES-1:0][15:0] reference_im;
  logic [LANES-1:0]       cross_valid;
  logic [LANES-1:0][9:0]  cross_tag;
  logic [LANES-1:0][15:0] cross_re;
  logic [LANES-1:0][15:0] cross_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
    cross_power #(
      .TAG_WIDTH (10)
    ) u_cross_power (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode_q),
      .in_valid  (engine_valid && engine_pass == 3'd4),
      .in_tag    ({engine_row, engine_pos}),
      .ref_re    (reference_re[lane]),
      .ref_im    (reference_im[lane]),
      .cur_re    (engine_re[lane]),
      .cur_im    (engine_im[lane]),
      .out_valid (cross_valid[lane]),
      .out_tag   (cross_tag[lane]),
      .out_re    (cross_re[lane]),
      .out_im    (cross_im[lane])
    );
  end

  // corner-turn and reference-spectrum memories

  logic         read_start;
  logic [2:0]   read_pass;
  logic         drained;
  logic [2:0]   drained_pass;
  logic         neighbour_read;
  logic [4:0]   neighbour_x;
  logic [4:0]   neighbour_y;
  logic [15:0]  neighbour_value;
  logic         turn_a_ce;
  logic         turn_a_we;
  logic [7:0]   turn_a_addr;
  logic [127:0] turn_a_wdata;
  logic [127:0] turn_a_rdata;
  logic         turn_b_ce;
  logic         turn_b_we;
  logic [7:0]   turn_b_addr;
  logic [127:0] turn_b_wdata;
  logic [127:0] turn_b_rdata;
  logic         reference_ce;
  logic         reference_we;
  logic [7:0]   reference_addr;
  logic [127:0] reference_wdata;
  logic [127:0] reference_rdata;

  corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode_q),
    .read_start       (read_start),
    .read_pass        (read_pass),
    .stream_valid     (stream_valid),
    .stream_row_start (stream_row_start),
    .stream_pass      (stream_pass),
    .stream_row       (stream_row),
    .stream_re        (stream_re),
    .stream_im        (stream_im),
    .engine_valid     (engine_valid),
    .engine_pass      (engine_pass),
    .engine_row       (engine_row),
    .engine_pos       (engine_pos),
    .engine_re        (engine_re),
    .engine_im        (engine_im),
    .reference_re     (reference_re),
    .reference_im     (reference_im),
    .cross_valid      (cross_valid[0]),
    .cross_row        (cross_tag[0][9:5]),
    .cross_pos        (cross_tag[0][4:0]),
    .cross_re         (cross_re),
    .cross_im         (cross_im),
    .drained          (drained),
    .drained_pass     (drained_pass),
    .neighbour_read   (neighbour_read),
    .neighbour_x      (neighbour_x),
    .neighbour_y      (neighbour_y),
    .neighbour_value  (neighbour_value),
    .turn_a_ce        (turn_a_ce),
    .turn_a_we        (turn_a_we),
    .turn_a_addr      (turn_a_addr),
    .turn_a_wdata     (turn_a_wdata),
    .turn_a_rdata     (turn_a_rdata),
    .turn_b_ce        (turn_b_ce),
    .turn_b_we        (turn_b_we),
    .turn_b_addr      (turn_b_addr),
    .turn_b_wdata     (turn_b_wdata),
    .turn_b_rdata     (turn_b_rdata),
    .reference_ce     (reference_ce),
    .reference_we     (reference_we),
    .reference_addr   (reference_addr),
    .reference_wdata  (reference_wdata),
    .reference_rdata  (reference_rdata)
  );

  spectrum_ram u_corner_turn_a (
    .clk   (clk),
    .ce    (turn_a_ce),
    .we    (turn_a_we),
    .addr  (turn_a_addr),
    .wdata (turn_a_wdata),
    .rdata (turn_a_rdata)
  );

  spectrum_ram u_corner_turn_b (
    .clk   (clk),
    .ce    (turn_b_ce),
    .we    (turn_b_we),
    .addr  (turn_b_addr),
    .wdata (turn_b_wdata),
    .rdata (turn_b_rdata)
  );

  spectrum_ram u_reference_spectrum (
    .clk   (clk),
    .ce    (reference_ce),
    .we    (reference_we),
    .addr  (reference_addr),
    .wdata (reference_wdata),
    .rdata (reference_rdata)
  );

  // correlation peak

  logic               surface_valid;
  logic               surface_last;
  logic               peak_valid;
  logic [4:0]         peak_x;
  logic [4:0]         peak_y;
  logic signed [15:0] peak_value;
  logic               carry_valid;
  logic signed [1:0]  carry_x;
  logic signed [1:0]  carry_y;
  logic               result_valid;
  logic signed [4:0]  offset_x;
  logic signed [4:0]  offset_y;

  assign surface_valid = engine_valid && engine_pass == 3'd6;
  assign surface_last = surface_valid && engine_row == LAST_ROW && engine_pos == 5'd31;

  peak_finder #(
    .LANES (LANES)
  ) u_peak_finder (
    .clk             (clk),
    .rst             (rst),
    .surface_valid   (surface_valid),
    .surface_row     (engine_row),
    .surface_pos     (engine_pos),
    .surface_re      (engine_re),
    .neighbour_read  (neighbour_read),
    .neighbour_x     (neighbour_x),
    .neighbour_y     (neighbour_y),
    .neighbour_value (neighbour_value),
    .peak_valid      (peak_valid),
    .peak_x          (peak_x),
    .peak_y          (peak_y),
    .peak_value      (peak_value),
    .carry_valid     (carry_valid),
    .carry_x         (carry_x),
    .carry_y         (carry_y),
    .result_valid    (result_valid),
    .offset_x        (offset_x),
    .offset_y        (offset_y)
  );

  // tile walk and records

  logic        push;
  logic [31:0] record;
  logic        record_last;
  logic        full;
  logic        sent_last;

  tile_sequencer #(
    .LANES (LANES)
  ) u_tile_sequencer (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode_q),
    .estimate_start   (estimate_start),
    .current_set      (current_set),
    .peak_threshold   (peak_threshold),
    .estimate_done    (estimate_done),
    .busy             (busy),
    .tile_failed      (tile_failed),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_level      (fetch_level),
    .fetch_x          (fetch_x),
    .fetch_y          (fetch_y),
    .fetch_set        (fetch_set),
    .fetch_pass       (fetch_pass),
    .window_valid     (window_valid),
    .window_last      (window_last),
    .window_pass      (window_pass),
    .read_start       (read_start),
    .read_pass        (read_pass),
    .stream_valid     (stream_valid),
    .stream_row_start (stream_row_start),
    .stream_pass      (stream_pass),
    .drained          (drained),
    .drained_pass     (drained_pass),
    .surface_last     (surface_last),
    .peak_valid       (peak_valid),
    .peak_x           (peak_x),
    .peak_y           (peak_y),
    .peak_value       (peak_value),
    .carry_valid      (carry_valid),
    .carry_x          (carry_x),
    .carry_y          (carry_y),
    .result_valid     (result_valid),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .push             (push),
    .record           (record),
    .last             (record_last),
    .full             (full),
    .sent_last        (sent_last)
  );

  vector_out u_vector_out (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst_port),
    .push       (push),
    .record     (record),
    .last       (record_last),
    .full       (full),
    .sent_last  (sent_last),
    .vec_tdata  (vec_tdata),
    .vec_tvalid (vec_tvalid),
    .vec_tlast  (vec_tlast),
    .vec_tready (vec_tready)
  );

  // The engine realigns its stages on a row start only after a gap of at least 16 cycles.
  logic [4:0] engine_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_idle <= 5'd16;
    end else if (engine_in_valid) begin
      engine_idle <= 5'd0;
    end else if (engine_idle != 5'd16) begin
      engine_idle <= engine_idle + 5'd1;
    end
  end

  // Every flop, rst included, starts at random, so the checks wait for the
  // first cycle in reset. An assertion's action records that cycle, so that
  // synthesis, which skips assertions, builds no flop for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    assert (reset_seen || !rst) else reset_seen <= 1'b1;
    if (reset_seen && !rst) begin
      assert (!(engine_in_valid && engine_idle != 5'd0 && engine_idle < 5'd16))
        else $error("engine input resumes after a gap of %0d cycles", engine_idle);
      assert (!(window_valid && stream_valid))
        else $error("windowed and corner-turn streams overlap");
      assert ((write_ce & read_ce) == '0)
        else $error("pyramid bank written and read in one cycle");
    end
  end

endmodule
