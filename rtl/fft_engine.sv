module fft_engine #(
  parameter int LANES = 1,
  parameter int TAG_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   in_valid,
  input  logic                   in_row_start,
  input  logic                   in_inverse,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic [LANES-1:0][15:0] in_re,
  input  logic [LANES-1:0][15:0] in_im,
  output logic                   out_valid,
  output logic                   out_row_start,
  output logic [4:0]             out_pos,
  output logic [TAG_WIDTH-1:0]   out_tag,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

  localparam int STAGES = 5;

  // input register, then each stage's delay and twiddle arithmetic
  localparam int LATENCY = 1 + (16 + 3) + (8 + 3) + (4 + 4) + (2 + 4) + (1 + 2);

  logic       gated_clk;
  logic [5:0] drain_q;
  logic       busy;

  assign busy = in_valid || drain_q != 6'd0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // the clock runs until the last accepted sample has left
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      drain_q <= 6'(LATENCY);
    end else if (drain_q != 6'd0) begin
      drain_q <= drain_q - 6'd1;
    end
    if (rst) begin
      drain_q <= 6'd0;
    end
  end

  // input register, with direction and tag taken from the row's first sample
  logic                   start_q;
  logic                   inverse_q;
  logic [TAG_WIDTH-1:0]   tag_q;
  logic [LANES-1:0][15:0] re_q;
  logic [LANES-1:0][15:0] im_q;

  always_ff @(posedge gated_clk) begin
    start_q <= in_valid & in_row_start;
    if (in_valid & in_row_start) begin
      inverse_q <= in_inverse;
      tag_q <= in_tag;
    end
    re_q <= in_re;
    im_q <= in_im;
    if (rst) begin
      start_q <= 1'b0;
    end
  end

  // five radix-2 stages
  logic                   stage_start [STAGES + 1];
  logic                   stage_valid [1:STAGES];
  logic [4:0]             stage_position [1:STAGES];
  logic                   stage_inverse [STAGES + 1];
  logic [TAG_WIDTH-1:0]   stage_tag [STAGES + 1];
  logic [LANES-1:0][15:0] stage_re [STAGES + 1];
  logic [LANES-1:0][15:0] stage_im [STAGES + 1];

  assign stage_start[0] = start_q;
  assign stage_inverse[0] = inverse_q;
  assign stage_tag[0] = tag_q;
  assign stage_re[0] = re_q;
  assign stage_im[0] = im_q;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    fft_stage #(
      .LANES     (LANES),
      .SPAN      (16 >> stage),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_stage (
      .clk          (gated_clk),
      .rst          (rst),
      .in_start     (stage_start[stage]),
      .in_inverse   (stage_inverse[stage]),
      .in_tag       (stage_tag[stage]),
      .in_re        (stage_re[stage]),
      .in_im        (stage_im[stage]),
      .out_start    (stage_start[stage + 1]),
      .out_valid    (stage_valid[stage + 1]),
      .out_position (stage_position[stage + 1]),
      .out_inverse  (stage_inverse[stage + 1]),
      .out_tag      (stage_tag[stage + 1]),
      .out_re       (stage_re[stage + 1]),
      .out_im       (stage_im[stage + 1])
    );
  end

  assign out_valid = stage_valid[STAGES];
  assign out_row_start = stage_start[STAGES];
  assign out_pos = stage_position[STAGES];
  assign out_tag = stage_tag[STAGES];
  assign out_re = stage_re[STAGES];
  assign out_im = stage_im[STAGES];

endmodule
