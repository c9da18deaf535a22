module complex_multiplier #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   unity,
  input  logic [15:0]            twiddle_re,
  input  logic [15:0]            twiddle_im,
  input  logic [LANES-1:0][16:0] in_re,
  input  logic [LANES-1:0][16:0] in_im,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

  // the sum of products and the rounding half fit 33 bits, because every
  // twiddle, unity included, has a magnitude of at most 2^15
  localparam int WIDTH = 33;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << 15;

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  function automatic logic low_bits_zero(
    input logic [WIDTH-1:0] sum,
    input logic [WIDTH-1:0] carry
  );
    logic [WIDTH-1:0] differs;
    differs = sum ^ carry ^ ((sum | carry) << 1);
    return differs[15:0] == '0;
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7fff;
  endfunction

  digits_t real_digits;
  digits_t imaginary_digits;
  digits_t real_digits_q;
  digits_t imaginary_digits_q;

  booth_encoder #(
    .WIDTH (16)
  ) u_real_encoder (
    .multiplier     (twiddle_re),
    .digit_one      (real_digits.one),
    .digit_two      (real_digits.two),
    .digit_negative (real_digits.negative)
  );

  booth_encoder #(
    .WIDTH (16)
  ) u_imaginary_encoder (
    .multiplier     (twiddle_im),
    .digit_one      (imaginary_digits.one),
    .digit_two      (imaginary_digits.two),
    .digit_negative (imaginary_digits.negative)
  );

  // unity is exactly 2^15, which sixteen bits cannot hold, so it is set
  // as a single top digit of two
  always_ff @(posedge clk) begin
    if (unity) begin
      real_digits_q.one <= 8'h00;
      real_digits_q.two <= 8'h80;
      real_digits_q.negative <= 8'h00;
      imaginary_digits_q <= '0;
    end else begin
      real_digits_q <= real_digits;
      imaginary_digits_q <= imaginary_digits;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [16:0]                re_q;
    logic [16:0]                im_q;
    logic [8:0][WIDTH-1:0]      re_by_real;
    logic [8:0][WIDTH-1:0]      im_by_imaginary;
    logic [8:0][WIDTH-1:0]      re_by_imaginary;
    logic [8:0][WIDTH-1:0]      im_by_real;
    logic [18:0][WIDTH-1:0]     real_rows;
    logic [18:0][WIDTH-1:0]     imaginary_rows;
    logic [1:0][WIDTH-1:0]      real_pair;
    logic [1:0][WIDTH-1:0]      imaginary_pair;
    logic [1:0][WIDTH-1:0]      real_pair_q;
    logic [1:0][WIDTH-1:0]      imaginary_pair_q;
    logic [WIDTH-1:0]           real_total;
    logic [WIDTH-1:0]           imaginary_total;
    logic [16:0]                real_rounded;
    logic [16:0]                imaginary_rounded;

    // stage 1: operands
    always_ff @(posedge clk) begin
      re_q <= in_re[lane];
      im_q <= in_im[lane];
    end

    // stage 2: partial products down to a carry-save pair per component
    booth_rows #(
      .MULTIPLICAND_WIDTH (17),
      .DIGITS             (8),
      .WIDTH              (WIDTH)
    ) u_re_by_real (
      .multiplicand   (re_q),
      .digit_one      (real_digits_q.one),
      .digit_two      (real_digits_q.two),
      .digit_negative (real_digits_q.negative),
      .rows           (re_by_real)
    );

    // inverted digit signs subtract this product
    booth_rows #(
      .MULTIPLICAND_WIDTH (17),
      .DIGITS             (8),
      .WIDTH              (WIDTH)
    ) u_im_by_imaginary (
      .multiplicand   (im_q),
      .digit_one      (imaginary_digits_q.one),
      .digit_two      (imaginary_digits_q.two),
      .digit_negative (~imaginary_digits_q.negative),
      .rows           (im_by_imaginary)
    );

    booth_rows #(
      .MULTIPLICAND_WIDTH (17),
      .DIGITS             (8),
      .WIDTH              (WIDTH)
    ) u_re_by_imaginary (
      .multiplicand   (re_q),
      .digit_one      (imaginary_digits_q.one),
      .digit_two      (imaginary_digits_q.two),
      .digit_negative (imaginary_digits_q.negative),
      .rows           (re_by_imaginary)
    );

    booth_rows #(
      .MULTIPLICAND_WIDTH (17),
      .DIGITS             (8),
      .WIDTH              (WIDTH)
    ) u_im_by_real (
      .multiplicand   (im_q),
      .digit_one      (real_digits_q.one),
      .digit_two      (real_digits_q.two),
      .digit_negative (real_digits_q.negative),
      .rows           (im_by_real)
    );

    assign real_rows = {HALF, im_by_imaginary, re_by_real};
    assign imaginary_rows = {HALF, im_by_real, re_by_imaginary};

    carry_save_tree #(
      .WIDTH   (WIDTH),
      .INPUTS  (19),
      .OUTPUTS (2)
    ) u_real_tree (
      .rows    (real_rows),
      .reduced (real_pair)
    );

    carry_save_tree #(
      .WIDTH   (WIDTH),
      .INPUTS  (19),
      .OUTPUTS (2)
    ) u_imaginary_tree (
      .rows    (imaginary_rows),
      .reduced (imaginary_pair)
    );

    always_ff @(posedge clk) begin
      real_pair_q <= real_pair;
      imaginary_pair_q <= imaginary_pair;
    end

    // stage 3: final add, round to even and saturate
    // A tie leaves the low sixteen bits of the sum zero.
    assign real_total = real_pair_q[0] + real_pair_q[1];
    assign imaginary_total = imaginary_pair_q[0] + imaginary_pair_q[1];
    assign real_rounded = {real_total[32:17], real_total[16] & !low_bits_zero(real_pair_q[0], real_pair_q[1])};
    assign imaginary_rounded = {imaginary_total[32:17],
                                imaginary_total[16] & !low_bits_zero(imaginary_pair_q[0], imaginary_pair_q[1])};

    always_ff @(posedge clk) begin
      out_re[lane] <= saturate(real_rounded);
      out_im[lane] <= saturate(imaginary_rounded);
    end
  end

endmodule
