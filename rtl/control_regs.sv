module control_regs (
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  input  logic [1:0]  instance_number,
  input  logic        frame_sync,

  input  logic        frame_good,
  input  logic [1:0]  line_error,
  input  logic        frame_waited,
  input  logic        tile_failed,
  input  logic        estimate_done,
  input  logic        busy,
  input  logic        ref_valid,
  input  logic        last_good_set,
  input  logic        hold_off,

  output logic        enable,
  output logic [15:0] peak_threshold
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D45_0102;
  localparam logic [7:0] INDEX_ID = 8'd0;
  localparam logic [7:0] INDEX_CONTROL = 8'd1;
  localparam logic [7:0] INDEX_PEAK_THRESHOLD = 8'd2;
  localparam logic [7:0] INDEX_STATUS = 8'd3;
  localparam logic [7:0] INDEX_FRAME_COUNT = 8'd4;
  localparam logic [7:0] INDEX_ESTIMATE_COUNT = 8'd5;
  localparam logic [7:0] INDEX_LINE_ERROR_COUNT = 8'd6;
  localparam logic [7:0] INDEX_FAILED_TILE_COUNT = 8'd7;
  localparam logic [7:0] INDEX_WAIT_COUNT = 8'd8;
  localparam logic [7:0] INDEX_FRAME_SYNC_COUNT = 8'd9;
  localparam logic [7:0] INDEX_COUNTER_CLEAR = 8'd10;

  // address decode

  logic [7:0] write_index;
  logic [7:0] read_index;

  assign write_index = write_address[9:2];
  assign read_index = read_address[9:2];
  assign write_error = write_index > INDEX_COUNTER_CLEAR;

  // settings

  logic        settings_clk;
  logic        enable_q;
  logic [15:0] peak_threshold_q;
  logic        write_control;
  logic        write_threshold;

  clock_gate u_settings_gate (
    .clk         (axil_clk),
    .enable      (write | axil_rst),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  assign write_control = write & write_index == INDEX_CONTROL;
  assign write_threshold = write & write_index == INDEX_PEAK_THRESHOLD;

  always_ff @(posedge settings_clk) begin
    if (axil_rst) begin
      enable_q <= 1'b1;
      peak_threshold_q <= 16'h0800;
    end else begin
      if (write_control & write_strobe[0]) begin
        enable_q <= write_data[0];
      end
      if (write_threshold & write_strobe[0]) begin
        peak_threshold_q[7:0] <= write_data[7:0];
      end
      if (write_threshold & write_strobe[1]) begin
        peak_threshold_q[15:8] <= write_data[15:8];
      end
    end
  end

  assign enable = enable_q;
  assign peak_threshold = peak_threshold_q;

  // counter clear toggle

  logic clear_toggle;
  logic clear_seen;
  logic clear;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      clear_toggle <= 1'b0;
    end else if (write & write_index == INDEX_COUNTER_CLEAR & write_strobe[0] & write_data[0]) begin
      clear_toggle <= ~clear_toggle;
    end
  end

  // The clk side follows the toggle through its own flop, so a write acts in
  // exactly one clk cycle. An axil_clk reset returns the toggle to 0, which is
  // masked here to keep that reset from clearing the clk-domain counters.
  always_ff @(posedge clk) begin
    if (axil_rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  assign clear = (clear_toggle ^ clear_seen) & ~axil_rst;

  // event counters

  logic [15:0] frame_count;
  logic [15:0] estimate_count;
  logic [15:0] line_error_count;
  logic [15:0] failed_tile_count;
  logic [15:0] wait_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 16'd0;
      estimate_count <= 16'd0;
      line_error_count <= 16'd0;
      failed_tile_count <= 16'd0;
      wait_count <= 16'd0;
    end else if (clear) begin
      frame_count <= {15'd0, frame_good};
      estimate_count <= {15'd0, estimate_done};
      line_error_count <= {14'd0, line_error};
      failed_tile_count <= {15'd0, tile_failed};
      wait_count <= {15'd0, frame_waited};
    end else begin
      frame_count <= frame_count + {15'd0, frame_good};
      estimate_count <= estimate_count + {15'd0, estimate_done};
      line_error_count <= line_error_count + {14'd0, line_error};
      failed_tile_count <= failed_tile_count + {15'd0, tile_failed};
      wait_count <= wait_count + {15'd0, frame_waited};
    end
  end

  // frame sync counter

  logic        frame_sync_previous;
  logic [15:0] frame_sync_count;

  always_ff @(posedge axil_clk) begin
    frame_sync_previous <= frame_sync;
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      frame_sync_count <= 16'd0;
    end else if (write & write_index == INDEX_COUNTER_CLEAR & write_strobe[0] & write_data[1]) begin
      frame_sync_count <= {15'd0, frame_sync & ~frame_sync_previous};
    end else if (frame_sync & ~frame_sync_previous) begin
      frame_sync_count <= frame_sync_count + 16'd1;
    end
  end

  // read data

  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        read_error_q;

  always_comb begin
    case (read_index)
      INDEX_ID: read_value = IDENTIFICATION;
      INDEX_CONTROL: read_value = {31'd0, enable_q};
      INDEX_PEAK_THRESHOLD: read_value = {16'd0, peak_threshold_q};
      INDEX_STATUS: read_value = {26'd0, instance_number, hold_off, last_good_set, ref_valid, busy};
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
      INDEX_ESTIMATE_COUNT: read_value = {16'd0, estimate_count};
      INDEX_LINE_ERROR_COUNT: read_value = {16'd0, line_error_count};
      INDEX_FAILED_TILE_COUNT: read_value = {16'd0, failed_tile_count};
      INDEX_WAIT_COUNT: read_value = {16'd0, wait_count};
      INDEX_FRAME_SYNC_COUNT: read_value = {16'd0, frame_sync_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      read_data_q <= 32'd0;
      read_error_q <= 1'b0;
    end else if (read) begin
      read_data_q <= read_value;
      read_error_q <= read_index > INDEX_COUNTER_CLEAR;
    end
  end

  assign read_data = read_data_q;
  assign read_error = read_error_q;

endmodule
