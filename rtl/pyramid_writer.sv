module pyramid_writer (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_port,
  input  logic                     test_mode,

  input  logic [63:0]              pyr_tdata,
  input  logic                     pyr_tvalid,
  input  logic                     pyr_tuser,
  input  logic                     pyr_tlast,
  output logic                     pyr_tready,

  input  logic                     enable,
  input  logic                     est_done,
  output logic                     est_start,
  output logic                     est_current_set,

  output logic [1:0][2:0]          bank_ce,
  output logic [1:0][2:0]          bank_we,
  output logic [1:0][2:0][7:0]     bank_addr,
  output logic [1:0][2:0][255:0]   bank_wdata,

  output logic                     frame_good,
  output logic [1:0]               line_error,
  output logic                     frame_waited,
  output logic                     ref_valid,
  output logic                     last_good_set,
  output logic                     hold_off
);

  logic handshake_clear;
  logic hold_off_q;
  logic hold_off_next;
  logic pyr_tready_q;

  assign handshake_clear = rst_port | rst;

  // input register
  // It loads on every edge while pyr_tready is high, so a beat accepted on the
  // edge that starts the hold-off stays here until the hold-off ends.

  logic        input_clk;
  logic [63:0] in_data;
  logic        in_user;
  logic        in_last;
  logic        in_valid;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pyr_tready_q | rst),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= pyr_tdata;
    in_user <= pyr_tuser;
    in_last <= pyr_tlast;
  end

  always_ff @(posedge input_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pyr_tvalid;
    end
  end

  // line and frame checks

  logic [1:0] level;
  logic [6:0] line;
  logic [3:0] beat;
  logic       frame_active;
  logic       consume;
  logic [1:0] beat_level;
  logic [6:0] beat_line;
  logic [3:0] beat_index;
  logic       line_end;
  logic       level_end;
  logic       in_frame;
  logic       beat_bad;
  logic       beat_good;
  logic       frame_end;
  logic [1:0] damage;

  assign consume = in_valid & ~hold_off_q;

  // a start of frame places its beat at the first position
  assign beat_level = in_user ? 2'd0 : level;
  assign beat_line = in_user ? 7'd0 : line;
  assign beat_index = in_user ? 4'd0 : beat;

  always_comb begin
    case (beat_level)
      2'd0: begin
        line_end = beat_index == 4'd15;
        level_end = beat_line == 7'd127;
      end
      2'd1: begin
        line_end = beat_index == 4'd7;
        level_end = beat_line == 7'd63;
      end
      default: begin
        line_end = beat_index == 4'd3;
        level_end = beat_line == 7'd31;
      end
    endcase
  end

  assign in_frame = in_user | frame_active;
  assign beat_bad = in_frame & (in_last != line_end);
  assign beat_good = consume & in_frame & ~beat_bad;
  assign frame_end = beat_good & line_end & level_end & beat_level == 2'd2;
  // a first beat inside a frame ends that frame and may damage its own
  assign damage = consume ? 2'(in_user & frame_active) + 2'(beat_bad) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (consume) begin
      frame_active <= beat_good & ~frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= 2'd0;
      line <= 7'd0;
      beat <= 4'd0;
    end else if (beat_good) begin
      if (!line_end) begin
        level <= beat_level;
        line <= beat_line;
        beat <= beat_index + 4'd1;
      end else if (!level_end) begin
        level <= beat_level;
        line <= beat_line + 7'd1;
        beat <= 4'd0;
      end else begin
        level <= beat_level + 2'd1;
        line <= 7'd0;
        beat <= 4'd0;
      end
    end
  end

  // word packing

  logic [3:0][63:0] word;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [63:0] slot_data;

    assign slot_load = beat_good & beat_index[1:0] == 2'(slot);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load | rst),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= in_data;
    end

    assign word[slot] = slot_data;
  end

  // bank write

  logic       write_set;
  logic [2:0] write_bank;
  logic [7:0] write_address;
  logic [1:0][2:0] ce_q;
  logic [7:0] address_q;

  always_comb begin
    case (level)
      2'd0: begin
        write_bank = beat[2] ? 3'b010 : 3'b001;
        write_address = {line, beat[3]};
      end
      2'd1: begin
        write_bank = 3'b100;
        write_address = {1'b0, line[5:0], beat[2]};
      end
      default: begin
        write_bank = 3'b100;
        write_address = {3'b100, line[4:0]};
      end
    endcase
  end

  // the fourth beat of a word never carries a start of frame, so the
  // registered position addresses it
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
    end else begin
      ce_q <= '0;
      if (beat_good & beat_index[1:0] == 2'd3) begin
        ce_q[write_set] <= write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_good & beat_index[1:0] == 2'd3) begin
      address_q <= write_address;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      assign bank_ce[set][bank] = ce_q[set][bank];
      assign bank_we[set][bank] = ce_q[set][bank];
      assign bank_addr[set][bank] = address_q;
      assign bank_wdata[set][bank] = word;
    end
  end

  // frame sets and estimation start

  logic ref_valid_q;
  logic last_good_set_q;
  logic start;
  logic start_pending;
  logic est_start_q;
  logic est_current_set_q;

  assign start = frame_end & ref_valid_q & enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_set <= 1'b0;
      ref_valid_q <= 1'b0;
      last_good_set_q <= 1'b0;
    end else if (frame_end) begin
      write_set <= ~write_set;
      ref_valid_q <= 1'b1;
      last_good_set_q <= write_set;
    end
  end

  // start waits one cycle so that the frame's last word is written first
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      est_start_q <= 1'b0;
      est_current_set_q <= 1'b0;
    end else begin
      start_pending <= start;
      est_start_q <= start_pending;
      if (start) begin
        est_current_set_q <= write_set;
      end
    end
  end

  assign est_start = est_start_q;
  assign est_current_set = est_current_set_q;
  assign ref_valid = ref_valid_q;
  assign last_good_set = last_good_set_q;

  // hold-off

  assign hold_off_next = start | hold_off_q & ~est_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_off_q <= 1'b0;
    end else begin
      hold_off_q <= hold_off_next;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      pyr_tready_q <= 1'b0;
    end else begin
      pyr_tready_q <= ~hold_off_next;
    end
  end

  assign pyr_tready = pyr_tready_q;
  assign hold_off = hold_off_q;

  // events

  logic offered;
  logic hold_off_previous;
  logic waited;
  logic wait_event;
  logic frame_good_q;
  logic [1:0] line_error_q;
  logic frame_waited_q;

  always_ff @(posedge clk) begin
    offered <= pyr_tvalid;
  end

  assign wait_event = offered & hold_off_previous & ~waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_off_previous <= 1'b0;
      waited <= 1'b0;
      frame_good_q <= 1'b0;
      line_error_q <= 2'd0;
      frame_waited_q <= 1'b0;
    end else begin
      hold_off_previous <= hold_off_q;
      waited <= hold_off_previous & (waited | wait_event);
      frame_good_q <= frame_end;
      line_error_q <= damage;
      frame_waited_q <= wait_event;
    end
  end

  assign frame_good = frame_good_q;
  assign line_error = line_error_q;
  assign frame_waited = frame_waited_q;

endmodule
