module tile_fetch #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [1:0]             req_level,
  input  logic [6:0]             req_x,
  input  logic [6:0]             req_y,
  input  logic                   req_set,
  input  logic [2:0]             req_pass,
  output logic [1:0][2:0]        bank_ce,
  output logic [1:0][2:0][7:0]   bank_addr,
  input  logic [1:0][2:0][255:0] bank_rdata,
  output logic                   s_valid,
  output logic                   s_row_start,
  output logic                   s_last,
  output logic [4:0]             s_row,
  output logic [2:0]             s_pass,
  output logic [LANES-1:0][15:0] s_sample
);

  localparam logic [4:0] LAST_GROUP = 5'(32 / LANES - 1);
  localparam logic [4:0] READ_PHASES = 5'(2 * LANES);
  localparam int STREAM_DELAY = 2 * LANES;

  typedef struct packed {
    logic [1:0] level;
    logic [6:0] x;
    logic [6:0] y;
    logic       set;
    logic [2:0] pass;
  } request_t;

  // one-hot choice of the bank outputs that feed the word registers
  typedef struct packed {
    logic [1:0] level_zero_set;
    logic [1:0] bank_two_set;
    logic [5:0] offset;
  } capture_t;

  typedef struct packed {
    logic valid;
    logic row_start;
    logic last;
  } flags_t;

  typedef struct packed {
    logic [4:0] row;
    logic [4:0] col;
    logic [2:0] pass;
  } tag_t;

  request_t   request;
  request_t   queue_q;
  logic       queue_valid_q;
  logic       ready_q;
  request_t   tile_q;
  logic       busy_q;
  logic [4:0] phase_q;
  logic [4:0] group_q;
  logic [6:0] read_row_q;

  logic       accept;
  logic       tile_end;
  logic       take_queue;
  logic       take_request;
  logic       start;
  logic       row_step;
  request_t   tile_next;
  logic       busy_next;
  logic [4:0] phase_next;
  logic [6:0] read_row_next;
  logic       queue_valid_next;

  logic            read_first;
  logic            read_second;
  logic            unaligned_next;
  logic [1:0]      column_next;
  logic [2:0]      ce_next;
  logic [2:0][7:0] addr_next;
  logic [1:0][2:0] bank_ce_q;
  logic [2:0][7:0] bank_addr_q;

  logic              first_read_lane;
  logic              second_read_lane;
  logic              both_words;
  logic [LANES-1:0]  start_lane;
  logic [LANES-1:0]  load_even;
  logic [LANES-1:0]  load_odd;
  logic [LANES-1:0]  start_q;
  logic [LANES-1:0]  load_even_q;
  logic [LANES-1:0]  load_odd_q;
  capture_t          capture_q;
  logic [255:0]      bank_two_word;
  logic [255:0]      even_word;
  logic [255:0]      odd_word;

  flags_t [STREAM_DELAY-1:0] flags_q;
  tag_t [STREAM_DELAY-1:0]   tag_q;
  flags_t                    flags;
  tag_t                      tag;
  logic [LANES-1:0][7:0]  lane_pixel;
  logic [LANES-1:0][7:0]  aligned_pixel;

  // request queue
  assign request = {req_level, req_x, req_y, req_set, req_pass};
  assign accept = req_valid & ready_q;
  assign tile_end = busy_q & (phase_q == 5'd31) & (group_q == LAST_GROUP);
  assign take_queue = (!busy_q | tile_end) & queue_valid_q;
  assign take_request = (!busy_q | tile_end) & !queue_valid_q & accept;
  assign start = take_queue | take_request;
  assign queue_valid_next = (queue_valid_q & !take_queue) | (accept & !take_request);

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_q <= request;
    end
    queue_valid_q <= queue_valid_next;
    ready_q <= !queue_valid_next;
    if (rst) begin
      queue_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end
  end

  assign req_ready = ready_q;

  // read sequence, one row per lane every 32 cycles
  assign row_step = busy_q & ((phase_q == 5'd31) | ((LANES == 2) & (phase_q == 5'd1)));
  assign tile_next = !start ? tile_q : queue_valid_q ? queue_q : request;
  assign busy_next = start | (busy_q & !tile_end);
  assign phase_next = start ? 5'd0 : phase_q + 5'd1;

  always_comb begin
    read_row_next = read_row_q;
    if (start) begin
      read_row_next = tile_next.y;
    end else if (row_step) begin
      read_row_next = read_row_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    tile_q <= tile_next;
    read_row_q <= read_row_next;
    if (busy_next) begin
      phase_q <= phase_next;
    end
    if (start) begin
      group_q <= 5'd0;
    end else if (busy_q & (phase_q == 5'd31)) begin
      group_q <= group_q + 5'd1;
    end
    busy_q <= busy_next;
    if (rst) begin
      busy_q <= 1'b0;
    end
  end

  // bank reads for the phase that starts at this edge
  assign unaligned_next = tile_next.x[4:0] != 5'd0;
  assign column_next = tile_next.x[6:5];
  assign read_first = busy_next & (phase_next < READ_PHASES) & !phase_next[0];
  assign read_second = busy_next & (phase_next < READ_PHASES) & phase_next[0] & (tile_next.level == 2'd1) & unaligned_next;

  always_comb begin
    ce_next[0] = read_first & (tile_next.level == 2'd0) & (!column_next[0] | unaligned_next);
    ce_next[1] = read_first & (tile_next.level == 2'd0) & (column_next[0] | unaligned_next);
    ce_next[2] = (read_first & (tile_next.level != 2'd0)) | read_second;
    addr_next[0] = {read_row_next, column_next[1] | column_next[0]};
    addr_next[1] = {read_row_next, column_next[1]};
    if (tile_next.level == 2'd1) begin
      addr_next[2] = {read_row_next, phase_next[0] | column_next[0]};
    end else begin
      addr_next[2] = {3'b100, read_row_next[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    bank_ce_q[0] <= tile_next.set ? 3'b000 : ce_next;
    bank_ce_q[1] <= tile_next.set ? ce_next : 3'b000;
    bank_addr_q <= addr_next;
    if (rst) begin
      bank_ce_q <= '0;
    end
  end

  assign bank_ce = bank_ce_q;
  assign bank_addr[0] = bank_addr_q;
  assign bank_addr[1] = bank_addr_q;

  // word capture, one cycle after the read
  assign first_read_lane = busy_q & (phase_q < READ_PHASES) & !phase_q[0];
  assign second_read_lane = busy_q & (phase_q < READ_PHASES) & phase_q[0];
  assign both_words = (tile_q.level == 2'd0) & (tile_q.x[4:0] != 5'd0);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start_lane[lane] = first_read_lane & (phase_q[4:1] == 4'(lane));
      load_even[lane] = start_lane[lane] & (!tile_q.x[5] | both_words);
      load_odd[lane] = (start_lane[lane] & (tile_q.x[5] | both_words)) | (second_read_lane & (phase_q[4:1] == 4'(lane)) & (tile_q.level == 2'd1) & (tile_q.x[4:0] != 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    start_q <= start_lane;
    load_even_q <= load_even;
    load_odd_q <= load_odd;
    capture_q.level_zero_set <= (tile_q.level == 2'd0) ? {tile_q.set, !tile_q.set} : 2'b00;
    capture_q.bank_two_set <= (tile_q.level != 2'd0) ? {tile_q.set, !tile_q.set} : 2'b00;
    capture_q.offset <= tile_q.x[5:0];
    if (rst) begin
      start_q <= '0;
      load_even_q <= '0;
      load_odd_q <= '0;
    end
  end

  // bank 2 holds both word columns of levels 1 and 2
  assign bank_two_word = ({256{capture_q.bank_two_set[0]}} & bank_rdata[0][2]) | ({256{capture_q.bank_two_set[1]}} & bank_rdata[1][2]);
  assign even_word = ({256{capture_q.level_zero_set[0]}} & bank_rdata[0][0]) | ({256{capture_q.level_zero_set[1]}} & bank_rdata[1][0]) | bank_two_word;
  assign odd_word = ({256{capture_q.level_zero_set[0]}} & bank_rdata[0][1]) | ({256{capture_q.level_zero_set[1]}} & bank_rdata[1][1]) | bank_two_word;

  // lane k starts 2k cycles after lane 0, so earlier lanes are delayed to line up
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LEAD = 2 * (LANES - 1 - lane);

    offset_rotator u_offset_rotator (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .start     (start_q[lane]),
      .offset    (capture_q.offset),
      .load_even (load_even_q[lane]),
      .load_odd  (load_odd_q[lane]),
      .even_word (even_word),
      .odd_word  (odd_word),
      .pixel     (lane_pixel[lane])
    );

    if (LEAD == 0) begin : g_direct
      assign aligned_pixel[lane] = lane_pixel[lane];
    end else begin : g_delayed
      logic [7:0] pixel_q [LEAD];

      always_ff @(posedge clk) begin
        pixel_q[0] <= lane_pixel[lane];
        for (int stage = 1; stage < LEAD; stage++) begin
          pixel_q[stage] <= pixel_q[stage - 1];
        end
      end

      assign aligned_pixel[lane] = pixel_q[LEAD - 1];
    end
  end

  // sample tags, delayed to the serializer output of the last lane
  assign flags = {busy_q, busy_q & (phase_q == 5'd0), tile_end};
  assign tag = {5'(group_q * LANES), phase_q, tile_q.pass};

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= '0;
    end else begin
      flags_q <= {flags_q[STREAM_DELAY-2:0], flags};
    end
    tag_q <= {tag_q[STREAM_DELAY-2:0], tag};
  end

  hann_window #(
    .LANES (LANES)
  ) u_hann_window (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (flags_q[STREAM_DELAY-1].valid),
    .in_row_start  (flags_q[STREAM_DELAY-1].row_start),
    .in_last       (flags_q[STREAM_DELAY-1].last),
    .in_row        (tag_q[STREAM_DELAY-1].row),
    .in_col        (tag_q[STREAM_DELAY-1].col),
    .in_pass       (tag_q[STREAM_DELAY-1].pass),
    .in_pixel      (aligned_pixel),
    .out_valid     (s_valid),
    .out_row_start (s_row_start),
    .out_last      (s_last),
    .out_row       (s_row),
    .out_pass      (s_pass),
    .out_sample    (s_sample)
  );

endmodule
