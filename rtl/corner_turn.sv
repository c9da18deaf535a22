module corner_turn #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   read_start,
  input  logic [2:0]             read_pass,

  output logic                   stream_valid,
  output logic                   stream_row_start,
  output logic [2:0]             stream_pass,
  output logic [4:0]             stream_row,
  output logic [LANES-1:0][15:0] stream_re,
  output logic [LANES-1:0][15:0] stream_im,

  input  logic                   engine_valid,
  input  logic [2:0]             engine_pass,
  input  logic [4:0]             engine_row,
  input  logic [4:0]             engine_pos,
  input  logic [LANES-1:0][15:0] engine_re,
  input  logic [LANES-1:0][15:0] engine_im,

  output logic [LANES-1:0][15:0] reference_re,
  output logic [LANES-1:0][15:0] reference_im,

  input  logic                   cross_valid,
  input  logic [4:0]             cross_row,
  input  logic [4:0]             cross_pos,
  input  logic [LANES-1:0][15:0] cross_re,
  input  logic [LANES-1:0][15:0] cross_im,

  output logic                   drained,
  output logic [2:0]             drained_pass,

  input  logic                   neighbour_read,
  input  logic [4:0]             neighbour_x,
  input  logic [4:0]             neighbour_y,
  output logic [15:0]            neighbour_value,

  output logic                   turn_a_ce,
  output logic                   turn_a_we,
  output logic [7:0]             turn_a_addr,
  output logic [127:0]           turn_a_wdata,
  input  logic [127:0]           turn_a_rdata,

  output logic                   turn_b_ce,
  output logic                   turn_b_we,
  output logic [7:0]             turn_b_addr,
  output logic [127:0]           turn_b_wdata,
  input  logic [127:0]           turn_b_rdata,

  output logic                   reference_ce,
  output logic                   reference_we,
  output logic [7:0]             reference_addr,
  output logic [127:0]           reference_wdata,
  input  logic [127:0]           reference_rdata
);

  localparam int PREFETCH_DEPTH = 2 * LANES;
  localparam int POINTER_BITS = $clog2(PREFETCH_DEPTH);
  localparam logic [4:0] LAST_ROW = 5'(32 - LANES);

  localparam logic [1:0] MEMORY_A = 2'd0;
  localparam logic [1:0] MEMORY_B = 2'd1;
  localparam logic [1:0] MEMORY_REFERENCE = 2'd2;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // a word holds four positions of one row, or with two lanes a block of two rows by two positions
  function automatic logic [7:0] word_address(input logic [4:0] major, input logic [4:0] minor);
    if (LANES == 1) begin
      return {major, minor[4:2]};
    end else begin
      return {major[4:1], minor[4:1]};
    end
  endfunction

  // slot of a lane's sample in the word being written
  function automatic logic [1:0] write_slot(input int lane, input logic [4:0] pos);
    if (LANES == 1) begin
      return pos[1:0];
    end else begin
      return {lane[0], pos[0]};
    end
  endfunction

  function automatic logic word_complete(input logic [4:0] pos);
    if (LANES == 1) begin
      return pos[1:0] == 2'd3;
    end else begin
      return pos[0];
    end
  endfunction

  function automatic logic [31:0] slot_of(input logic [127:0] word, input logic [1:0] slot);
    return word[32 * slot +: 32];
  endfunction

  // write path

  logic                   write_valid;
  logic [2:0]             write_pass;
  logic [4:0]             write_row;
  logic [4:0]             write_pos;
  logic [LANES-1:0][15:0] write_re;
  logic [LANES-1:0][15:0] write_im;
  logic [1:0]             write_memory;
  logic                   write_word;
  logic                   write_last;
  logic [127:0]           pack_word;
  logic                   pack_clock;

  assign write_valid = (engine_valid && engine_pass != 3'd4) || cross_valid;
  assign write_pass = cross_valid ? 3'd4 : engine_pass;
  assign write_row = cross_valid ? cross_row : engine_row;
  assign write_pos = cross_valid ? cross_pos : engine_pos;
  assign write_re = cross_valid ? cross_re : engine_re;
  assign write_im = cross_valid ? cross_im : engine_im;

  always_comb begin
    case (write_pass)
      3'd1, 3'd4: write_memory = MEMORY_A;
      3'd2, 3'd5: write_memory = MEMORY_B;
      default: write_memory = MEMORY_REFERENCE;
    endcase
  end

  assign write_word = write_valid && word_complete(write_pos);
  assign write_last = write_row == LAST_ROW && write_pos == 5'd31;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (write_valid || rst),
    .test_enable (test_mode),
    .gated_clk   (pack_clock)
  );

  // with two lanes, slot bit 1 selects the lane and bit 0 the position
  for (genvar slot = 0; slot < 4; slot++) begin : g_pack
    localparam int LANE = LANES == 1 ? 0 : slot / 2;

    logic slot_write;

    if (LANES == 1) begin : g_single
      assign slot_write = write_valid && write_pos[1:0] == 2'(slot);
    end else begin : g_pair
      assign slot_write = write_valid && write_pos[0] == 1'(slot % 2);
    end

    always_ff @(posedge pack_clock) begin
      if (slot_write) begin
        pack_word[32 * slot +: 32] <= {write_im[LANE], write_re[LANE]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
      drained_pass <= 3'd0;
    end else begin
      drained <= write_word && write_last;
      drained_pass <= write_pass;
    end
  end

  // read stream for passes 3 to 6

  logic       read_active;
  logic [2:0] read_pass_q;
  logic [4:0] read_row;
  logic [4:0] read_index;
  logic [4:0] read_major;
  logic [1:0] read_memory;
  logic       read_a;
  logic       read_b;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_pass_q <= 3'd0;
      read_row <= 5'd0;
      read_index <= 5'd0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_pass_q <= read_pass;
      read_row <= 5'd0;
      read_index <= 5'd0;
    end else if (read_active) begin
      read_index <= read_index + 5'd1;
      if (read_index == 5'd31) begin
        read_row <= read_row + 5'(LANES);
        if (read_row == LAST_ROW) begin
          if (read_pass_q == 3'd3) begin
            read_pass_q <= 3'd4;
          end else begin
            read_active <= 1'b0;
          end
        end
      end
    end
  end

  // passes 5 and 6 take the columns in natural frequency order
  assign read_major = read_pass_q == 3'd5 || read_pass_q == 3'd6 ? bitrev5(read_index) : read_index;
  assign read_memory = read_pass_q == 3'd3 || read_pass_q == 3'd5 ? MEMORY_A : MEMORY_B;
  assign read_a = read_active && read_memory == MEMORY_A;
  assign read_b = read_active && read_memory == MEMORY_B;
  assign read_address = word_address(read_major, read_row);

  logic [1:0]       access_valid;
  logic [1:0]       access_row_start;
  logic [1:0][2:0]  access_pass;
  logic [1:0][4:0]  access_row;
  logic [1:0][4:0]  access_major;
  logic [1:0]       access_from_b;
  logic             stream_clock;

  // two stages cover the memory access and its read data
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= '0;
    end else begin
      access_valid <= {access_valid[0], read_active};
    end
    access_row_start <= {access_row_start[0], read_index == 5'd0};
    access_pass <= {access_pass[0], read_pass_q};
    access_row <= {access_row[0], read_row};
    access_major <= {access_major[0], read_major};
    access_from_b <= {access_from_b[0], read_memory == MEMORY_B};
  end

  logic [127:0] read_word;

  assign read_word = access_from_b[1] ? turn_b_rdata : turn_a_rdata;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (access_valid[1] || rst),
    .test_enable (test_mode),
    .gated_clk   (stream_clock)
  );

  logic [LANES-1:0][31:0] read_sample;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (LANES == 1) begin
        read_sample[lane] = slot_of(read_word, access_row[1][1:0]);
      end else begin
        read_sample[lane] = slot_of(read_word, {access_major[1][0], 1'(lane)});
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stream
    always_ff @(posedge stream_clock) begin
      stream_re[lane] <= read_sample[lane][15:0];
      stream_im[lane] <= read_sample[lane][31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_row_start <= 1'b0;
      stream_pass <= 3'd0;
      stream_row <= 5'd0;
    end else begin
      stream_valid <= access_valid[1];
      stream_row_start <= access_valid[1] && access_row_start[1];
      stream_pass <= access_pass[1];
      stream_row <= access_row[1];
    end
  end

  // reference spectrum prefetch for the cross-power of pass 4

  logic                     prefetch_active;
  logic [7:0]               prefetch_address;
  logic                     prefetch_issue;
  logic [1:0]               prefetch_flight;
  logic [POINTER_BITS:0]    prefetch_count;
  logic [POINTER_BITS:0]    prefetch_occupancy;
  logic [POINTER_BITS-1:0]  prefetch_head;
  logic [POINTER_BITS-1:0]  prefetch_tail;
  logic                     prefetch_capture;
  logic                     prefetch_pop;
  logic [127:0]             prefetch_word [PREFETCH_DEPTH];
  logic                     prefetch_clock;
  logic                     reference_write;

  assign reference_write = write_word && write_memory == MEMORY_REFERENCE;
  assign prefetch_occupancy = prefetch_count + (POINTER_BITS + 1)'(prefetch_flight[0])
                              + (POINTER_BITS + 1)'(prefetch_flight[1]);
  assign prefetch_issue = prefetch_active
                          && !reference_write
                          && prefetch_occupancy < (POINTER_BITS + 1)'(PREFETCH_DEPTH);
  assign prefetch_capture = prefetch_flight[1];
  assign prefetch_pop = engine_valid && engine_pass == 3'd4 && word_complete(engine_pos);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_active <= 1'b0;
      prefetch_address <= 8'd0;
      prefetch_flight <= 2'd0;
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else begin
      if (read_active && read_pass_q == 3'd3 && read_index == 5'd31 && read_row == LAST_ROW) begin
        prefetch_active <= 1'b1;
        prefetch_address <= 8'd0;
      end else if (prefetch_issue) begin
        prefetch_address <= prefetch_address + 8'd1;
        if (prefetch_address == 8'd255) begin
          prefetch_active <= 1'b0;
        end
      end
      prefetch_flight <= {prefetch_flight[0], prefetch_issue};
      prefetch_count <= prefetch_count + (POINTER_BITS + 1)'(prefetch_capture)
                        - (POINTER_BITS + 1)'(prefetch_pop);
      if (prefetch_capture) begin
        prefetch_tail <= prefetch_tail + 1'b1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 1'b1;
      end
    end
  end

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_capture || rst),
    .test_enable (test_mode),
    .gated_clk   (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
      if (prefetch_capture && prefetch_tail == POINTER_BITS'(entry)) begin
        prefetch_word[entry] <= reference_rdata;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] sample;
      sample = slot_of(prefetch_word[prefetch_head], write_slot(lane, engine_pos));
      reference_re[lane] = sample[15:0];
      reference_im[lane] = sample[31:16];
    end
  end

  // neighbour reads of the correlation surface

  logic [4:0] neighbour_column;
  logic [4:0] neighbour_row;
  logic [1:0] neighbour_slot;
  logic [1:0] neighbour_slot_q;
  logic [1:0] neighbour_slot_qq;

  assign neighbour_column = bitrev5(neighbour_x);
  assign neighbour_row = bitrev5(neighbour_y);

  always_comb begin
    if (LANES == 1) begin
      neighbour_slot = neighbour_row[1:0];
    end else begin
      neighbour_slot = {neighbour_column[0], neighbour_row[0]};
    end
  end

  always_ff @(posedge clk) begin
    neighbour_slot_q <= neighbour_slot;
    neighbour_slot_qq <= neighbour_slot_q;
  end

  logic [31:0] neighbour_sample;

  assign neighbour_sample = slot_of(reference_rdata, neighbour_slot_qq);
  assign neighbour_value = neighbour_sample[15:0];

  // memory ports, writes first

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_a_ce <= 1'b0;
      turn_a_we <= 1'b0;
      turn_b_ce <= 1'b0;
      turn_b_we <= 1'b0;
      reference_ce <= 1'b0;
      reference_we <= 1'b0;
      turn_a_addr <= 8'd0;
      turn_b_addr <= 8'd0;
      reference_addr <= 8'd0;
    end else begin
      turn_a_ce <= (write_word && write_memory == MEMORY_A) || read_a;
      turn_a_we <= write_word && write_memory == MEMORY_A;
      turn_a_addr <= write_word && write_memory == MEMORY_A ? word_address(write_row, write_pos) : read_address;

      turn_b_ce <= (write_word && write_memory == MEMORY_B) || read_b;
      turn_b_we <= write_word && write_memory == MEMORY_B;
      turn_b_addr <= write_word && write_memory == MEMORY_B ? word_address(write_row, write_pos) : read_address;

      reference_ce <= reference_write || prefetch_issue || neighbour_read;
      reference_we <= reference_write;
      if (reference_write) begin
        reference_addr <= word_address(write_row, write_pos);
      end else if (prefetch_issue) begin
        reference_addr <= prefetch_address;
      end else begin
        reference_addr <= word_address(neighbour_column, neighbour_row);
      end
    end
  end

  assign turn_a_wdata = pack_word;
  assign turn_b_wdata = pack_word;
  assign reference_wdata = pack_word;

  // Every flop, rst included, starts at random, so the checks wait for the
  // first cycle in reset. An assertion's action records that cycle, so that
  // synthesis, which skips assertions, builds no flop for it.
  logic reset_seen = 1'b0;

  // port conflicts the schedule rules out
  always_ff @(posedge clk) begin
    assert (reset_seen || !rst) else reset_seen <= 1'b1;
    if (reset_seen && !rst) begin
      assert (!(write_word && write_memory == MEMORY_A && read_a))
        else $error("corner-turn A written and read in one cycle");
      assert (!(write_word && write_memory == MEMORY_B && read_b))
        else $error("corner-turn B written and read in one cycle");
      assert (!(neighbour_read && (reference_write || prefetch_active)))
        else $error("neighbour read meets a reference-spectrum access");
      assert (!(engine_valid && engine_pass != 3'd4 && cross_valid))
        else $error("engine and cross-power outputs overlap");
      assert (!(prefetch_pop && prefetch_count == '0))
        else $error("reference prefetch empty at the cross-power");
    end
  end

endmodule
