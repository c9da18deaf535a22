module hann_window #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic                   in_row_start,
  input  logic                   in_last,
  input  logic [4:0]             in_row,
  input  logic [4:0]             in_col,
  input  logic [2:0]             in_pass,
  input  logic [LANES-1:0][7:0]  in_pixel,
  output logic                   out_valid,
  output logic                   out_row_start,
  output logic                   out_last,
  output logic [4:0]             out_row,
  output logic [2:0]             out_pass,
  output logic [LANES-1:0][15:0] out_sample
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic valid;
    logic row_start;
    logic last;
  } flags_t;

  typedef struct packed {
    logic [4:0] row;
    logic [2:0] pass;
  } tag_t;

  // RNE(x / 2^k) clears the quotient's low bit on a tie, which is when
  // the low k bits of x + 2^(k-1) are zero. The zero test is made from the
  // carry-save pair without waiting for the carry chain.
  function automatic logic low_bits_zero(
    input logic [30:0] sum,
    input logic [30:0] carry,
    input int          bits
  );
    logic [30:0] expected;
    logic [30:0] differs;
    expected = {(sum[29:0] | carry[29:0]), 1'b0};
    differs = sum ^ carry ^ expected;
    low_bits_zero = 1'b1;
    for (int i = 0; i < 31; i++) begin
      if (i < bits && differs[i]) begin
        low_bits_zero = 1'b0;
      end
    end
  endfunction

  flags_t [STAGES-1:0] flags_q;
  tag_t [STAGES-1:0]   tag_q;

  logic [15:0] weight_column_q;
  logic [15:0] weight_column;

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= '0;
    end else begin
      flags_q <= {flags_q[STAGES-2:0], in_valid, in_row_start, in_last};
    end
    tag_q <= {tag_q[STAGES-2:0], in_row, in_pass};
  end

  window_rom u_column_rom (
    .index       (in_col),
    .coefficient (weight_column)
  );

  always_ff @(posedge clk) begin
    weight_column_q <= weight_column;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] weight_row;
    logic [7:0]  pixel_q;
    logic [15:0] weight_row_q;
    logic [8:0][23:0]  across_rows;
    logic [1:0][23:0]  across_reduced;
    logic [1:0][23:0]  across_q;
    logic [23:0]       across_total;
    logic              across_tie;
    logic [14:0]       across_rounded_q;
    logic [15:0][30:0] down_rows;
    logic [1:0][30:0]  down_reduced;
    logic [1:0][30:0]  down_q;
    logic [30:0]       down_total;
    logic              down_tie;
    logic [14:0]       sample_q;

    // stage 1: operands
    always_ff @(posedge clk) begin
      pixel_q <= in_pixel[lane];
    end

    // stage 2: pixel times column weight, plus half of 2^9, in carry-save form
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        across_rows[i] = pixel_q[i] ? (24'(weight_column_q) << i) : '0;
      end
      across_rows[8] = 24'd256;
    end

    carry_save_tree #(
      .WIDTH   (24),
      .INPUTS  (9),
      .OUTPUTS (2)
    ) u_across_tree (
      .rows    (across_rows),
      .reduced (across_reduced)
    );

    always_ff @(posedge clk) begin
      across_q <= across_reduced;
    end

    // stage 3: round to nearest even; p * w < 2^24 - 2^16, so no saturation
    assign across_total = across_q[0] + across_q[1];
    assign across_tie = low_bits_zero(31'(across_q[0]), 31'(across_q[1]), 9);

    // lane k carries row in_row + k, and in_row is even when LANES = 2
    window_rom u_row_rom (
      .index       (tag_q[1].row | 5'(lane)),
      .coefficient (weight_row)
    );

    always_ff @(posedge clk) begin
      across_rounded_q <= {across_total[23:10], across_total[9] & !across_tie};
      weight_row_q <= weight_row;
    end

    // stage 4: column result times row weight, plus half of 2^16
    always_comb begin
      for (int i = 0; i < 15; i++) begin
        down_rows[i] = across_rounded_q[i] ? (31'(weight_row_q) << i) : '0;
      end
      down_rows[15] = 31'd32768;
    end

    carry_save_tree #(
      .WIDTH   (31),
      .INPUTS  (16),
      .OUTPUTS (2)
    ) u_down_tree (
      .rows    (down_rows),
      .reduced (down_reduced)
    );

    always_ff @(posedge clk) begin
      down_q <= down_reduced;
    end

    // stage 5: round to nearest even; a * w < 2^31 - 2^16, so no saturation
    assign down_total = down_q[0] + down_q[1];
    assign down_tie = low_bits_zero(down_q[0], down_q[1], 16);

    always_ff @(posedge clk) begin
      sample_q <= {down_total[30:17], down_total[16] & !down_tie};
    end

    assign out_sample[lane] = {1'b0, sample_q};
  end

  assign out_valid = flags_q[STAGES-1].valid;
  assign out_row_start = flags_q[STAGES-1].row_start;
  assign out_last = flags_q[STAGES-1].last;
  assign out_row = tag_q[STAGES-1].row;
  assign out_pass = tag_q[STAGES-1].pass;

endmodule
