module fft_stage #(
  parameter int LANES = 1,
  parameter int SPAN = 16,
  parameter int TAG_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_start,
  input  logic                   in_inverse,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic [LANES-1:0][15:0] in_re,
  input  logic [LANES-1:0][15:0] in_im,
  output logic                   out_start,
  output logic                   out_valid,
  output logic [4:0]             out_position,
  output logic                   out_inverse,
  output logic [TAG_WIDTH-1:0]   out_tag,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

  localparam int SPAN_BITS = $clog2(SPAN);
  localparam int LATENCY = SPAN >= 8 ? 3 : SPAN > 1 ? 4 : 2;

  logic [4:0]           count_q;
  logic [4:0]           position;
  logic                 active_q;
  logic                 active;
  logic                 butterfly;
  logic                 leaving_start;
  logic [4:0]           leaving_position;
  logic                 leaving_valid_q;
  logic                 leaving_valid;
  logic                 leaving_inverse_q;
  logic [TAG_WIDTH-1:0] leaving_tag_q;
  logic [LATENCY-1:0]   start_q;
  logic [LATENCY-1:0]   valid_q;
  logic [4:0]           position_q [LATENCY];
  logic                 out_inverse_q;
  logic [TAG_WIDTH-1:0] out_tag_q;

  // input position, counting on past the row while the delay line drains
  // The count restarts on in_start, so a row must start exactly 32 cycles
  // after the previous one, or late enough for the previous one to drain.
  assign position = in_start ? 5'd0 : count_q;
  assign active = in_start | active_q;

  always_ff @(posedge clk) begin
    count_q <= position + 5'd1;
    active_q <= active && position != 5'd31;
    if (rst) begin
      active_q <= 1'b0;
    end
  end

  // the second half of each block meets the first half leaving the delay line
  assign butterfly = active & position[SPAN_BITS];

  // position of the sample leaving for the twiddle, SPAN behind the input,
  // with its row's direction and tag
  assign leaving_start = active && position == 5'(SPAN);
  assign leaving_position = position - 5'(SPAN);
  assign leaving_valid = leaving_start | leaving_valid_q;

  always_ff @(posedge clk) begin
    leaving_valid_q <= leaving_valid && leaving_position != 5'd31;
    if (leaving_start) begin
      leaving_inverse_q <= in_inverse;
      leaving_tag_q <= in_tag;
    end
    if (rst) begin
      leaving_valid_q <= 1'b0;
    end
  end

  // control pipeline alongside the twiddle arithmetic
  always_ff @(posedge clk) begin
    start_q <= {start_q[LATENCY-2:0], leaving_start};
    valid_q <= {valid_q[LATENCY-2:0], leaving_valid};
    position_q[0] <= leaving_position;
    for (int stage = 1; stage < LATENCY; stage++) begin
      position_q[stage] <= position_q[stage - 1];
    end
    if (start_q[LATENCY - 2]) begin
      out_inverse_q <= leaving_inverse_q;
      out_tag_q <= leaving_tag_q;
    end
    if (rst) begin
      start_q <= '0;
      valid_q <= '0;
    end
  end

  assign out_start = start_q[LATENCY - 1];
  assign out_valid = valid_q[LATENCY - 1];
  assign out_position = position_q[LATENCY - 1];
  assign out_inverse = out_inverse_q;
  assign out_tag = out_tag_q;

  // butterflies and delay lines, one per lane
  logic [LANES-1:0][16:0] leaving_re;
  logic [LANES-1:0][16:0] leaving_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SPAN-1:0][16:0] delay_re_q;
    logic [SPAN-1:0][16:0] delay_im_q;
    logic [16:0]           oldest_re;
    logic [16:0]           oldest_im;
    logic [16:0]           arriving_re;
    logic [16:0]           arriving_im;
    logic [16:0]           sum_re;
    logic [16:0]           sum_im;
    logic [16:0]           difference_re;
    logic [16:0]           difference_im;
    logic [16:0]           entering_re;
    logic [16:0]           entering_im;

    assign oldest_re = delay_re_q[SPAN - 1];
    assign oldest_im = delay_im_q[SPAN - 1];
    assign arriving_re = 17'($signed(in_re[lane]));
    assign arriving_im = 17'($signed(in_im[lane]));

    assign sum_re = oldest_re + arriving_re;
    assign sum_im = oldest_im + arriving_im;
    assign difference_re = oldest_re - arriving_re;
    assign difference_im = oldest_im - arriving_im;

    assign entering_re = butterfly ? difference_re : arriving_re;
    assign entering_im = butterfly ? difference_im : arriving_im;
    assign leaving_re[lane] = butterfly ? sum_re : oldest_re;
    assign leaving_im[lane] = butterfly ? sum_im : oldest_im;

    if (SPAN > 1) begin : g_shift
      always_ff @(posedge clk) begin
        delay_re_q <= {delay_re_q[SPAN-2:0], entering_re};
        delay_im_q <= {delay_im_q[SPAN-2:0], entering_im};
      end
    end else begin : g_single
      always_ff @(posedge clk) begin
        delay_re_q <= entering_re;
        delay_im_q <= entering_im;
      end
    end
  end

  // twiddle factor
  // Stages 3 and 4 use only multiples of 45 degrees, and stage 5 only halves.
  if (SPAN >= 8) begin : g_twiddle
    logic [3:0]  exponent;
    logic        unity;
    logic [15:0] twiddle_re;
    logic [15:0] twiddle_im;

    assign exponent = 4'(leaving_position & 5'(SPAN - 1)) << (4 - SPAN_BITS);
    assign unity = butterfly || exponent == 4'd0;

    twiddle_rom u_twiddle_rom (
      .inverse    (leaving_inverse_q),
      .exponent   (exponent),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im)
    );

    complex_multiplier #(
      .LANES (LANES)
    ) u_multiplier (
      .clk        (clk),
      .unity      (unity),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im),
      .in_re      (leaving_re),
      .in_im      (leaving_im),
      .out_re     (out_re),
      .out_im     (out_im)
    );
  end else if (SPAN > 1) begin : g_octant
    logic [1:0] octant;
    logic       unity;

    assign octant = 2'(leaving_position & 5'(SPAN - 1)) << (2 - SPAN_BITS);
    assign unity = butterfly || octant == 2'd0;

    octant_multiplier #(
      .LANES (LANES)
    ) u_multiplier (
      .clk     (clk),
      .unity   (unity),
      .inverse (leaving_inverse_q),
      .octant  (octant),
      .in_re   (leaving_re),
      .in_im   (leaving_im),
      .out_re  (out_re),
      .out_im  (out_im)
    );
  end else begin : g_halving
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [16:0] leaving_re_q;
      logic [16:0] leaving_im_q;

      always_ff @(posedge clk) begin
        leaving_re_q <= leaving_re[lane];
        leaving_im_q <= leaving_im[lane];
        out_re[lane] <= halve(leaving_re_q);
        out_im[lane] <= halve(leaving_im_q);
      end
    end
  end

  // RNE(x / 2), where 65535 saturates instead of rounding up to 32768
  function automatic logic [15:0] halve(input logic [16:0] value);
    logic [15:0] quotient;
    logic        increment;
    quotient = value[16:1];
    increment = value[1] & value[0];
    if (quotient == 16'h7fff) begin
      return quotient;
    end
    return quotient + {15'd0, increment};
  endfunction

endmodule
