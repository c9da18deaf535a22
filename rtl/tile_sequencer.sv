module tile_sequencer #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic               estimate_start,
  input  logic               current_set,
  input  logic [15:0]        peak_threshold,
  output logic               estimate_done,
  output logic               busy,
  output logic               tile_failed,

  output logic               fetch_valid,
  input  logic               fetch_ready,
  output logic [1:0]         fetch_level,
  output logic [6:0]         fetch_x,
  output logic [6:0]         fetch_y,
  output logic               fetch_set,
  output logic [2:0]         fetch_pass,

  input  logic               window_valid,
  input  logic               window_last,
  input  logic [2:0]         window_pass,

  output logic               read_start,
  output logic [2:0]         read_pass,
  input  logic               stream_valid,
  input  logic               stream_row_start,
  input  logic [2:0]         stream_pass,
  input  logic               drained,
  input  logic [2:0]         drained_pass,

  input  logic               surface_last,
  input  logic               peak_valid,
  input  logic [4:0]         peak_x,
  input  logic [4:0]         peak_y,
  input  logic signed [15:0] peak_value,
  input  logic               carry_valid,
  input  logic signed [1:0]  carry_x,
  input  logic signed [1:0]  carry_y,
  input  logic               result_valid,
  input  logic signed [4:0]  offset_x,
  input  logic signed [4:0]  offset_y,

  output logic               push,
  output logic [31:0]        record,
  output logic               last,
  input  logic               full,
  input  logic               sent_last
);

  // cycles of one pass at the engine input
  localparam int PASS_CYCLES = 1024 / LANES;
  // request accepted to first windowed sample, with the fetch idle
  localparam int FETCH_LATENCY = 6 + 2 * LANES;
  // read start to first sample of the corner-turn stream
  localparam int READ_LATENCY = 4;
  // the next tile's first request is accepted in this cycle after the read start
  // of pass 6, so that its first sample follows pass 6's last without a gap
  localparam int SLOT = READ_LATENCY + PASS_CYCLES - FETCH_LATENCY;
  // a late request keeps at least this gap, the engine's minimum between rows
  localparam int ROW_GAP = 16;
  localparam int CHILD_LIMIT = 21;
  localparam logic [5:0] LAST_TILE = 6'd58;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_PREPARE,
    FRONT_SLOT,
    FRONT_CHILD,
    FRONT_REFERENCE,
    FRONT_CURRENT,
    FRONT_NEXT,
    FRONT_DONE
  } front_t;

  // estimation settings

  logic        reference_set;
  logic        parity;
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reference_set <= 1'b0;
      parity <= 1'b0;
      threshold <= 16'h0800;
      estimate_done <= 1'b0;
    end else begin
      estimate_done <= sent_last;
      if (estimate_start) begin
        busy <= 1'b1;
        reference_set <= ~current_set;
        // good frame n goes into set n mod 2, so the set is the frame's parity
        parity <= current_set;
        threshold <= peak_threshold;
      end else if (push && last) begin
        busy <= 1'b0;
      end
    end
  end

  // tile walk

  front_t      front;
  logic [5:0]  front_tile;
  logic [1:0]  front_level;
  logic [2:0]  front_row;
  logic [2:0]  front_column;
  logic [2:0]  level_tiles;
  logic [6:0]  origin_x;
  logic [6:0]  origin_y;
  logic [6:0]  fetch_limit;
  logic [3:0]  parent_index;

  always_comb begin
    case (front_level)
      2'd2: begin
        level_tiles = 3'd1;
        fetch_limit = 7'd0;
      end
      2'd1: begin
        level_tiles = 3'd3;
        fetch_limit = 7'd32;
      end
      default: begin
        level_tiles = 3'd7;
        fetch_limit = 7'd96;
      end
    endcase
  end

  assign origin_x = {front_column, 4'b0000};
  assign origin_y = {front_row, 4'b0000};

  always_comb begin
    logic [1:0] parent_row;
    logic [1:0] parent_column;
    parent_row = front_row[2:1] > 2'd2 ? 2'd2 : front_row[2:1];
    parent_column = front_column[2:1] > 2'd2 ? 2'd2 : front_column[2:1];
    if (front_level == 2'd1) begin
      parent_index = 4'd0;
    end else begin
      parent_index = 4'd1 + 4'd3 * 4'(parent_row) + 4'(parent_column);
    end
  end

  // parent vectors of the level-2 and level-1 tiles

  logic [23:0] parent_table [10];
  logic        table_write;
  logic [3:0]  table_index;
  logic [23:0] table_vector;
  logic        table_clock;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write || rst),
    .test_enable (test_mode),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (table_write) begin
      parent_table[table_index] <= table_vector;
    end
  end

  // fetch position of the reference tile

  logic [2:0]         prepare_step;
  logic signed [11:0] parent_x;
  logic signed [11:0] parent_y;
  logic signed [9:0]  shift_x;
  logic signed [9:0]  shift_y;
  logic signed [10:0] place_x;
  logic signed [10:0] place_y;

  // RNE(v / 8) adds 3 plus the quotient's low bit before the shift
  function automatic logic signed [9:0] round_eighth(input logic signed [11:0] value);
    logic signed [12:0] biased;
    biased = 13'(value) + 13'sd3 + 13'(value[3]);
    return 10'(biased >>> 3);
  endfunction

  function automatic logic [6:0] clamp_place(input logic signed [10:0] place, input logic [6:0] limit);
    if (place < 0) begin
      return 7'd0;
    end else if (place > 11'(limit)) begin
      return limit;
    end else begin
      return place[6:0];
    end
  endfunction

  // fetch positions of tile 0's child for each sub-pixel carry
  logic               tile_zero_failed;
  logic [2:0][6:0]    child_x;
  logic [2:0][6:0]    child_y;

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      tile_zero_failed <= peak_value < $signed(threshold);
      for (int carry = 0; carry < 3; carry++) begin
        child_x[carry] <= clamp_place(11'($signed(peak_x)) * 11'sd2 + 11'(carry) - 11'sd1, 7'd32);
        child_y[carry] <= clamp_place(11'($signed(peak_y)) * 11'sd2 + 11'(carry) - 11'sd1, 7'd32);
      end
    end
  end

  // front tile info, handed to the back end at pass 6
  logic [5:0]        info_tile;
  logic signed [7:0] info_offset_x;
  logic signed [7:0] info_offset_y;
  logic [23:0]       info_parent;
  logic              vector_valid;
  logic [23:0]       vector;

  logic [10:0]       slot_count;
  logic              slot_running;
  logic              slot_open;
  logic              surface_start;

  assign slot_open = slot_running
                     && !full
                     && (slot_count == 11'(SLOT - 2) || slot_count >= 11'(SLOT - 2 + ROW_GAP));

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= FRONT_IDLE;
      front_tile <= 6'd0;
      front_level <= 2'd2;
      front_row <= 3'd0;
      front_column <= 3'd0;
      fetch_valid <= 1'b0;
      fetch_level <= 2'd2;
      fetch_x <= 7'd0;
      fetch_y <= 7'd0;
      fetch_set <= 1'b0;
      fetch_pass <= 3'd1;
      prepare_step <= 3'd0;
    end else begin
      case (front)
        FRONT_IDLE: begin
          if (estimate_start) begin
            front <= FRONT_PREPARE;
            front_tile <= 6'd0;
            front_level <= 2'd2;
            front_row <= 3'd0;
            front_column <= 3'd0;
            prepare_step <= 3'd0;
          end
        end

        FRONT_PREPARE: begin
          prepare_step <= prepare_step + 3'd1;
          case (prepare_step)
            3'd0: begin
              if (front_level == 2'd2) begin
                {parent_y, parent_x} <= 24'd0;
              end else begin
                {parent_y, parent_x} <= parent_table[parent_index];
              end
            end
            3'd1: begin
              shift_x <= round_eighth(parent_x);
              shift_y <= round_eighth(parent_y);
            end
            3'd2: begin
              place_x <= 11'(origin_x) + 11'(shift_x);
              place_y <= 11'(origin_y) + 11'(shift_y);
            end
            3'd3: begin
              fetch_x <= clamp_place(place_x, fetch_limit);
              fetch_y <= clamp_place(place_y, fetch_limit);
            end
            default: begin
              if (front_tile == 6'd0) begin
                front <= FRONT_REFERENCE;
                fetch_valid <= 1'b1;
              end else begin
                front <= FRONT_SLOT;
              end
            end
          endcase
          fetch_level <= front_level;
          fetch_set <= reference_set;
          fetch_pass <= 3'd1;
        end

        FRONT_SLOT: begin
          if (slot_open) begin
            front <= FRONT_REFERENCE;
            fetch_valid <= 1'b1;
          end
        end

        FRONT_CHILD: begin
          if (carry_valid) begin
            front <= FRONT_REFERENCE;
            fetch_valid <= 1'b1;
            fetch_level <= 2'd1;
            fetch_set <= reference_set;
            fetch_pass <= 3'd1;
            fetch_x <= tile_zero_failed ? 7'd0 : child_x[2'(carry_x + 2'sd1)];
            fetch_y <= tile_zero_failed ? 7'd0 : child_y[2'(carry_y + 2'sd1)];
          end
        end

        FRONT_REFERENCE: begin
          if (fetch_ready) begin
            front <= FRONT_CURRENT;
            fetch_set <= ~reference_set;
            fetch_pass <= 3'd2;
            fetch_x <= origin_x;
            fetch_y <= origin_y;
          end
        end

        FRONT_CURRENT: begin
          if (fetch_ready) begin
            fetch_valid <= 1'b0;
            if (front_tile == LAST_TILE) begin
              front <= FRONT_DONE;
            end else if (front_tile == 6'd0) begin
              front <= FRONT_CHILD;
            end else begin
              front <= FRONT_NEXT;
            end
            front_tile <= front_tile + 6'd1;
            if (front_column + 3'd1 < level_tiles) begin
              front_column <= front_column + 3'd1;
            end else begin
              front_column <= 3'd0;
              if (front_row + 3'd1 < level_tiles) begin
                front_row <= front_row + 3'd1;
              end else begin
                front_row <= 3'd0;
                front_level <= front_level - 2'd1;
              end
            end
          end
        end

        FRONT_NEXT: begin
          // the parent of every later tile is complete by pass 6 of this one
          if (surface_start) begin
            front <= FRONT_PREPARE;
            prepare_step <= 3'd0;
          end
        end

        FRONT_DONE: begin
          if (sent_last) begin
            front <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // tile info at the time of the reference request
  always_ff @(posedge clk) begin
    if (rst) begin
      info_tile <= 6'd0;
    end else if (front == FRONT_REFERENCE && fetch_ready) begin
      info_tile <= front_tile;
      info_offset_x <= 8'(fetch_x) - 8'(origin_x);
      info_offset_y <= 8'(fetch_y) - 8'(origin_y);
      info_parent <= {parent_y, parent_x};
    end else if (vector_valid && info_tile == 6'd1) begin
      // tile 1 is requested before tile 0's vector exists
      info_parent <= vector;
    end
  end

  // pass control

  logic [9:0] window_count;
  logic       forward_columns_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= 10'd0;
      read_start <= 1'b0;
      read_pass <= 3'd3;
      forward_columns_expected <= 1'b0;
    end else begin
      if (window_valid) begin
        window_count <= window_last ? 10'd0 : window_count + 10'd1;
      end
      // pass 3 is read ahead so that it follows pass 2 without a gap
      read_start <= 1'b0;
      if (window_valid && window_pass == 3'd2 && window_count == 10'(PASS_CYCLES - 5)) begin
        read_start <= 1'b1;
        read_pass <= 3'd3;
      end else if (drained && drained_pass == 3'd4) begin
        read_start <= 1'b1;
        read_pass <= 3'd5;
      end else if (drained && drained_pass == 3'd5) begin
        read_start <= 1'b1;
        read_pass <= 3'd6;
      end
      forward_columns_expected <= window_valid && window_last && window_pass == 3'd2;
    end
  end

  assign surface_start = read_start && read_pass == 3'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_running <= 1'b0;
      slot_count <= 11'd0;
    end else if (surface_start) begin
      slot_running <= 1'b1;
      slot_count <= 11'd0;
    end else if (front == FRONT_REFERENCE) begin
      slot_running <= 1'b0;
    end else if (slot_running && slot_count != 11'h7ff) begin
      slot_count <= slot_count + 11'd1;
    end
  end

  // tile in the peak finder

  logic [5:0]        back_tile;
  logic signed [7:0] back_offset_x;
  logic signed [7:0] back_offset_y;
  logic [23:0]       back_parent;
  logic              back_failed;
  logic signed [8:0] back_whole_x;
  logic signed [8:0] back_whole_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_tile <= LAST_TILE;
    end else if (surface_start) begin
      back_tile <= info_tile;
    end
    if (surface_start) begin
      back_offset_x <= info_offset_x;
      back_offset_y <= info_offset_y;
      back_parent <= info_parent;
    end
    if (peak_valid) begin
      back_failed <= peak_value < $signed(threshold);
      back_whole_x <= 9'(back_offset_x) + 9'($signed(peak_x));
      back_whole_y <= 9'(back_offset_y) + 9'($signed(peak_y));
    end
  end

  // tile vector

  logic               sum_valid;
  logic signed [12:0] sum_x;
  logic signed [12:0] sum_y;

  function automatic logic [11:0] saturate12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (result_valid) begin
      if (back_failed) begin
        sum_x <= {back_parent[11:0], 1'b0};
        sum_y <= {back_parent[23:12], 1'b0};
      end else begin
        sum_x <= {back_whole_x, 4'b0000} + 13'(offset_x);
        sum_y <= {back_whole_y, 4'b0000} + 13'(offset_y);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      sum_valid <= result_valid;
      vector_valid <= sum_valid;
    end
    if (sum_valid) begin
      vector <= {saturate12(sum_y), saturate12(sum_x)};
    end
  end

  assign table_write = vector_valid && back_tile < 6'd10;
  assign table_index = back_tile[3:0];
  assign table_vector = vector;

  assign push = vector_valid;
  assign record = {parity, back_failed, back_tile, vector};
  assign last = back_tile == LAST_TILE;
  assign tile_failed = vector_valid && back_failed;

  // child path from tile 0's last inverse sample to tile 1's first windowed sample

  logic [5:0] child_gap;
  logic       child_waiting;
  logic       fetch_timing;
  logic [4:0] fetch_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      child_waiting <= 1'b0;
      child_gap <= 6'd0;
    end else if (surface_last && back_tile == 6'd0) begin
      child_waiting <= 1'b1;
      child_gap <= 6'd1;
    end else if (child_waiting) begin
      if (window_valid && window_count == 10'd0) begin
        child_waiting <= 1'b0;
      end else begin
        child_gap <= child_gap + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_timing <= 1'b0;
      fetch_wait <= 5'd0;
    end else if (fetch_valid && fetch_ready && fetch_pass == 3'd1) begin
      fetch_timing <= 1'b1;
      fetch_wait <= 5'd1;
    end else if (fetch_timing) begin
      fetch_wait <= fetch_wait + 5'd1;
      if (window_valid && window_count == 10'd0) begin
        fetch_timing <= 1'b0;
      end
    end
  end

  // Every flop, rst included, starts at random, so the checks wait for the
  // first cycle in reset. An assertion's action records that cycle, so that
  // synthesis, which skips assertions, builds no flop for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    assert (reset_seen || !rst) else reset_seen <= 1'b1;
    if (reset_seen && !rst) begin
      assert (!child_waiting || child_gap <= 6'(CHILD_LIMIT))
        else $error("child tile starts %0d cycles after its parent's last inverse sample", child_gap);
      assert (!(fetch_timing && window_valid && window_count == 10'd0) || fetch_wait == 5'(FETCH_LATENCY))
        else $error("windowed stream starts %0d cycles after its request", fetch_wait);
      assert (!forward_columns_expected || (stream_valid && stream_row_start && stream_pass == 3'd3))
        else $error("pass 3 does not follow pass 2");
      assert (!(estimate_start && busy))
        else $error("estimation started while busy");
    end
  end

endmodule
