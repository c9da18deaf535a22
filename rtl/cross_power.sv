module cross_power #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [15:0]          ref_re,
  input  logic [15:0]          ref_im,
  input  logic [15:0]          cur_re,
  input  logic [15:0]          cur_im,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 19;

  // stages of rsqrt_table, between the scale exponent and the scaling
  localparam int ROOT_LATENCY = 7;

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  function automatic logic low_bits_zero(
    input logic [31:0] sum,
    input logic [31:0] carry,
    input int          bits
  );
    logic [31:0] differs;
    differs = sum ^ carry ^ ((sum | carry) << 1);
    for (int i = 0; i < bits; i++) begin
      if (differs[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic                 gated_clk;
  logic [LATENCY-1:0]   valid_q;
  logic [TAG_WIDTH-1:0] tag_q [LATENCY];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || valid_q != '0 || rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    valid_q <= {valid_q[LATENCY-2:0], in_valid};
    tag_q[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_q[stage] <= tag_q[stage - 1];
    end
    if (rst) begin
      valid_q <= '0;
    end
  end

  assign out_valid = valid_q[LATENCY - 1];
  assign out_tag = tag_q[LATENCY - 1];

  // stage 1: reference, and the digits of the current bin
  digits_t     current_re_digits;
  digits_t     current_im_digits;
  digits_t     current_re_digits_q;
  digits_t     current_im_digits_q;
  logic [15:0] reference_re_q;
  logic [15:0] reference_im_q;

  booth_encoder #(
    .WIDTH (16)
  ) u_current_re_encoder (
    .multiplier     (cur_re),
    .digit_one      (current_re_digits.one),
    .digit_two      (current_re_digits.two),
    .digit_negative (current_re_digits.negative)
  );

  booth_encoder #(
    .WIDTH (16)
  ) u_current_im_encoder (
    .multiplier     (cur_im),
    .digit_one      (current_im_digits.one),
    .digit_two      (current_im_digits.two),
    .digit_negative (current_im_digits.negative)
  );

  always_ff @(posedge gated_clk) begin
    reference_re_q <= ref_re;
    reference_im_q <= ref_im;
    current_re_digits_q <= current_re_digits;
    current_im_digits_q <= current_im_digits;
  end

  // stage 2: pr = Rr Cr + Ri Ci and pi = Ri Cr - Rr Ci in carry-save form
  logic [8:0][32:0] re_by_re;
  logic [8:0][32:0] im_by_im;
  logic [8:0][32:0] im_by_re;
  logic [8:0][32:0] re_by_im;
  logic [1:0][32:0] real_pair;
  logic [1:0][32:0] imaginary_pair;
  logic [1:0][32:0] real_pair_q;
  logic [1:0][32:0] imaginary_pair_q;

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (33)
  ) u_re_by_re (
    .multiplicand   (reference_re_q),
    .digit_one      (current_re_digits_q.one),
    .digit_two      (current_re_digits_q.two),
    .digit_negative (current_re_digits_q.negative),
    .rows           (re_by_re)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (33)
  ) u_im_by_im (
    .multiplicand   (reference_im_q),
    .digit_one      (current_im_digits_q.one),
    .digit_two      (current_im_digits_q.two),
    .digit_negative (current_im_digits_q.negative),
    .rows           (im_by_im)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (33)
  ) u_im_by_re (
    .multiplicand   (reference_im_q),
    .digit_one      (current_re_digits_q.one),
    .digit_two      (current_re_digits_q.two),
    .digit_negative (current_re_digits_q.negative),
    .rows           (im_by_re)
  );

  // inverted digit signs subtract this product
  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (33)
  ) u_re_by_im (
    .multiplicand   (reference_re_q),
    .digit_one      (current_im_digits_q.one),
    .digit_two      (current_im_digits_q.two),
    .digit_negative (~current_im_digits_q.negative),
    .rows           (re_by_im)
  );

  carry_save_tree #(
    .WIDTH   (33),
    .INPUTS  (18),
    .OUTPUTS (2)
  ) u_real_tree (
    .rows    ({im_by_im, re_by_re}),
    .reduced (real_pair)
  );

  carry_save_tree #(
    .WIDTH   (33),
    .INPUTS  (18),
    .OUTPUTS (2)
  ) u_imaginary_tree (
    .rows    ({re_by_im, im_by_re}),
    .reduced (imaginary_pair)
  );

  always_ff @(posedge gated_clk) begin
    real_pair_q <= real_pair;
    imaginary_pair_q <= imaginary_pair;
  end

  // stage 3: exact products
  logic [32:0] product_re_q;
  logic [32:0] product_im_q;

  always_ff @(posedge gated_clk) begin
    product_re_q <= real_pair_q[0] + real_pair_q[1];
    product_im_q <= imaginary_pair_q[0] + imaginary_pair_q[1];
  end

  // stage 4: magnitudes, whose OR has the leading one of the larger
  logic [32:0] magnitude_re;
  logic [32:0] magnitude_im;
  logic [31:0] magnitudes_q;
  logic [32:0] product_re_4_q;
  logic [32:0] product_im_4_q;

  assign magnitude_re = product_re_q[32] ? -product_re_q : product_re_q;
  assign magnitude_im = product_im_q[32] ? -product_im_q : product_im_q;

  always_ff @(posedge gated_clk) begin
    magnitudes_q <= magnitude_re[31:0] | magnitude_im[31:0];
    product_re_4_q <= product_re_q;
    product_im_4_q <= product_im_q;
  end

  // stage 5: left shift that moves the leading one to bit 31
  logic [4:0]  leading;
  logic [4:0]  shift_q;
  logic [32:0] product_re_5_q;
  logic [32:0] product_im_5_q;

  leading_one #(
    .WIDTH (32)
  ) u_leading_one (
    .value    (magnitudes_q),
    .position (leading)
  );

  always_ff @(posedge gated_clk) begin
    shift_q <= ~leading;
    product_re_5_q <= product_re_4_q;
    product_im_5_q <= product_im_4_q;
  end

  // stage 6: normalized value and rounding bits
  // The larger magnitude now lies in [2^31, 2^32), so bits 32:17 hold a
  // value in [2^14, 2^15) and the bits below decide the rounding. A shift
  // of 17 or more leaves them zero, which gives the exact left shift.
  logic [32:0] normal_re;
  logic [32:0] normal_im;
  logic [15:0] quotient_re_q;
  logic [15:0] quotient_im_q;
  logic        round_re_q;
  logic        round_im_q;
  logic        sticky_re_q;
  logic        sticky_im_q;

  assign normal_re = product_re_5_q << shift_q;
  assign normal_im = product_im_5_q << shift_q;

  always_ff @(posedge gated_clk) begin
    quotient_re_q <= normal_re[32:17];
    quotient_im_q <= normal_im[32:17];
    round_re_q <= normal_re[16];
    round_im_q <= normal_im[16];
    sticky_re_q <= normal_re[15:0] != '0;
    sticky_im_q <= normal_im[15:0] != '0;
  end

  // stage 7: round to even and saturate, then the digits for the squares
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;
  logic [15:0] scaled_re_q;
  logic [15:0] scaled_im_q;
  digits_t     scaled_re_digits;
  digits_t     scaled_im_digits;
  digits_t     scaled_re_digits_q;
  digits_t     scaled_im_digits_q;

  assign scaled_re = round_up(quotient_re_q, round_re_q, sticky_re_q);
  assign scaled_im = round_up(quotient_im_q, round_im_q, sticky_im_q);

  booth_encoder #(
    .WIDTH (16)
  ) u_scaled_re_encoder (
    .multiplier     (scaled_re),
    .digit_one      (scaled_re_digits.one),
    .digit_two      (scaled_re_digits.two),
    .digit_negative (scaled_re_digits.negative)
  );

  booth_encoder #(
    .WIDTH (16)
  ) u_scaled_im_encoder (
    .multiplier     (scaled_im),
    .digit_one      (scaled_im_digits.one),
    .digit_two      (scaled_im_digits.two),
    .digit_negative (scaled_im_digits.negative)
  );

  always_ff @(posedge gated_clk) begin
    scaled_re_q <= scaled_re;
    scaled_im_q <= scaled_im;
    scaled_re_digits_q <= scaled_re_digits;
    scaled_im_digits_q <= scaled_im_digits;
  end

  // stage 8: m2 = xr^2 + xi^2 in carry-save form
  logic [8:0][31:0] re_squared;
  logic [8:0][31:0] im_squared;
  logic [1:0][31:0] square_pair;
  logic [1:0][31:0] square_pair_q;

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (32)
  ) u_re_squared (
    .multiplicand   (scaled_re_q),
    .digit_one      (scaled_re_digits_q.one),
    .digit_two      (scaled_re_digits_q.two),
    .digit_negative (scaled_re_digits_q.negative),
    .rows           (re_squared)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (32)
  ) u_im_squared (
    .multiplicand   (scaled_im_q),
    .digit_one      (scaled_im_digits_q.one),
    .digit_two      (scaled_im_digits_q.two),
    .digit_negative (scaled_im_digits_q.negative),
    .rows           (im_squared)
  );

  carry_save_tree #(
    .WIDTH   (32),
    .INPUTS  (18),
    .OUTPUTS (2)
  ) u_square_tree (
    .rows    ({im_squared, re_squared}),
    .reduced (square_pair)
  );

  always_ff @(posedge gated_clk) begin
    square_pair_q <= square_pair;
  end

  // stage 9: m2, in [2^28, 2^31] unless both products are zero
  logic [31:0] square_q;

  always_ff @(posedge gated_clk) begin
    square_q <= square_pair_q[0] + square_pair_q[1];
  end

  // stage 10: e = 15 when m2 >= 2^30, Uq = RNE(m2 / 2^(2e - 15))
  logic        exponent_high;
  logic [16:0] argument_quotient;
  logic        argument_round;
  logic        argument_sticky;
  logic        argument_increment;
  logic [17:0] argument;
  logic [5:0]  argument_top;
  logic [4:0]  u_index_q;
  logic [11:0] u_q;
  logic        exponent_high_q [ROOT_LATENCY + 1];

  assign exponent_high = square_q[31] | square_q[30];
  assign argument_quotient = exponent_high ? square_q[31:15] : square_q[29:13];
  assign argument_round = exponent_high ? square_q[14] : square_q[12];
  assign argument_sticky = exponent_high ? square_q[13:0] != '0 : square_q[11:0] != '0;
  assign argument_increment = argument_round & (argument_sticky | argument_quotient[0]);
  assign argument = 18'(argument_quotient) + {17'd0, argument_increment};
  assign argument_top = argument[17:12] - 6'd8;

  always_ff @(posedge gated_clk) begin
    u_index_q <= argument_top[4:0];
    u_q <= argument[11:0];
    exponent_high_q[0] <= exponent_high;
    for (int stage = 1; stage <= ROOT_LATENCY; stage++) begin
      exponent_high_q[stage] <= exponent_high_q[stage - 1];
    end
  end

  // stages 11 to 17: y14, while xr and xi wait
  logic [13:0] y14;
  logic [15:0] waiting_re_q [ROOT_LATENCY + 3];
  logic [15:0] waiting_im_q [ROOT_LATENCY + 3];

  rsqrt_table u_rsqrt_table (
    .clk     (gated_clk),
    .u_index (u_index_q),
    .u       (u_q),
    .y14     (y14)
  );

  always_ff @(posedge gated_clk) begin
    waiting_re_q[0] <= scaled_re_q;
    waiting_im_q[0] <= scaled_im_q;
    for (int stage = 1; stage < ROOT_LATENCY + 3; stage++) begin
      waiting_re_q[stage] <= waiting_re_q[stage - 1];
      waiting_im_q[stage] <= waiting_im_q[stage - 1];
    end
  end

  // stage 18: xr y14 and xi y14 in carry-save form
  digits_t          root_digits;
  logic [8:0][29:0] re_scaled_rows;
  logic [8:0][29:0] im_scaled_rows;
  logic [1:0][29:0] re_scaled;
  logic [1:0][29:0] im_scaled;
  logic [1:0][29:0] re_scaled_q;
  logic [1:0][29:0] im_scaled_q;
  logic             exponent_final_q;

  booth_encoder #(
    .WIDTH (16)
  ) u_root_encoder (
    .multiplier     ({2'b00, y14}),
    .digit_one      (root_digits.one),
    .digit_two      (root_digits.two),
    .digit_negative (root_digits.negative)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (30)
  ) u_re_scaled_rows (
    .multiplicand   (waiting_re_q[ROOT_LATENCY + 2]),
    .digit_one      (root_digits.one),
    .digit_two      (root_digits.two),
    .digit_negative (root_digits.negative),
    .rows           (re_scaled_rows)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (30)
  ) u_im_scaled_rows (
    .multiplicand   (waiting_im_q[ROOT_LATENCY + 2]),
    .digit_one      (root_digits.one),
    .digit_two      (root_digits.two),
    .digit_negative (root_digits.negative),
    .rows           (im_scaled_rows)
  );

  carry_save_tree #(
    .WIDTH   (30),
    .INPUTS  (9),
    .OUTPUTS (2)
  ) u_re_scaled_tree (
    .rows    (re_scaled_rows),
    .reduced (re_scaled)
  );

  carry_save_tree #(
    .WIDTH   (30),
    .INPUTS  (9),
    .OUTPUTS (2)
  ) u_im_scaled_tree (
    .rows    (im_scaled_rows),
    .reduced (im_scaled)
  );

  always_ff @(posedge gated_clk) begin
    re_scaled_q <= re_scaled;
    im_scaled_q <= im_scaled;
    exponent_final_q <= exponent_high_q[ROOT_LATENCY];
  end

  // stage 19: RNE by 2^13 or 2^14
  // The result stays near 2^14 in magnitude, so it is not saturated.
  logic [29:0] half;
  logic [1:0][29:0] re_rounding;
  logic [1:0][29:0] im_rounding;
  logic [29:0] re_total;
  logic [29:0] im_total;

  assign half = exponent_final_q ? 30'd8192 : 30'd4096;

  carry_save_tree #(
    .WIDTH   (30),
    .INPUTS  (3),
    .OUTPUTS (2)
  ) u_re_rounding (
    .rows    ({half, re_scaled_q}),
    .reduced (re_rounding)
  );

  carry_save_tree #(
    .WIDTH   (30),
    .INPUTS  (3),
    .OUTPUTS (2)
  ) u_im_rounding (
    .rows    ({half, im_scaled_q}),
    .reduced (im_rounding)
  );

  assign re_total = re_rounding[0] + re_rounding[1];
  assign im_total = im_rounding[0] + im_rounding[1];

  always_ff @(posedge gated_clk) begin
    if (exponent_final_q) begin
      out_re <= {re_total[29:15], re_total[14] & !low_bits_zero(32'(re_rounding[0]), 32'(re_rounding[1]), 14)};
      out_im <= {im_total[29:15], im_total[14] & !low_bits_zero(32'(im_rounding[0]), 32'(im_rounding[1]), 14)};
    end else begin
      out_re <= {re_total[28:14], re_total[13] & !low_bits_zero(32'(re_rounding[0]), 32'(re_rounding[1]), 13)};
      out_im <= {im_total[28:14], im_total[13] & !low_bits_zero(32'(im_rounding[0]), 32'(im_rounding[1]), 13)};
    end
  end

  // RNE of the shifted value, holding 32767 where it would round to 2^15
  function automatic logic [15:0] round_up(
    input logic [15:0] quotient,
    input logic        round,
    input logic        sticky
  );
    logic increment;
    increment = round & (sticky | quotient[0]);
    if (quotient == 16'h7fff) begin
      return quotient;
    end
    return quotient + {15'd0, increment};
  endfunction

endmodule
