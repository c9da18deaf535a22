module rsqrt_table (
  input  logic        clk,
  input  logic [4:0]  u_index,
  input  logic [11:0] u,
  output logic [13:0] y14
);

  localparam int PRODUCT_WIDTH = 22;
  localparam int SLOPE_WIDTH = 26;

  typedef struct packed {
    logic [6:0] one;
    logic [6:0] two;
    logic [6:0] negative;
  } argument_digits_t;

  typedef struct packed {
    logic [4:0] one;
    logic [4:0] two;
    logic [4:0] negative;
  } quadratic_digits_t;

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

  logic [4:0]  index_q [5];
  logic [11:0] u_q [3];

  always_ff @(posedge clk) begin
    index_q[0] <= u_index;
    u_q[0] <= u;
    for (int stage = 1; stage < 5; stage++) begin
      index_q[stage] <= index_q[stage - 1];
    end
    for (int stage = 1; stage < 3; stage++) begin
      u_q[stage] <= u_q[stage - 1];
    end
  end

  // stage 1: the digits of c2
  logic [8:0]        quadratic_term;
  quadratic_digits_t quadratic_digits;
  quadratic_digits_t quadratic_digits_q;

  rsqrt_quadratic_rom u_quadratic_rom (
    .index          (u_index),
    .quadratic_term (quadratic_term)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_quadratic_encoder (
    .multiplier     ({1'b0, quadratic_term}),
    .digit_one      (quadratic_digits.one),
    .digit_two      (quadratic_digits.two),
    .digit_negative (quadratic_digits.negative)
  );

  always_ff @(posedge clk) begin
    quadratic_digits_q <= quadratic_digits;
  end

  // stage 2: c2 * u plus half of 2^12
  logic [5:0][PRODUCT_WIDTH-1:0] quadratic_rows;
  logic [1:0][PRODUCT_WIDTH-1:0] quadratic_pair;
  logic [1:0][PRODUCT_WIDTH-1:0] quadratic_pair_q;

  booth_rows #(
    .MULTIPLICAND_WIDTH (13),
    .DIGITS             (5),
    .WIDTH              (PRODUCT_WIDTH)
  ) u_quadratic_rows (
    .multiplicand   ({1'b0, u_q[0]}),
    .digit_one      (quadratic_digits_q.one),
    .digit_two      (quadratic_digits_q.two),
    .digit_negative (quadratic_digits_q.negative),
    .rows           (quadratic_rows)
  );

  carry_save_tree #(
    .WIDTH   (PRODUCT_WIDTH),
    .INPUTS  (7),
    .OUTPUTS (2)
  ) u_quadratic_tree (
    .rows    ({PRODUCT_WIDTH'(2048), quadratic_rows}),
    .reduced (quadratic_pair)
  );

  always_ff @(posedge clk) begin
    quadratic_pair_q <= quadratic_pair;
  end

  // stage 3: round to even, fetch c1
  logic [PRODUCT_WIDTH-1:0] quadratic_total;
  logic [12:0]              linear_term;
  logic [8:0]               quadratic_rounded_q;
  logic [12:0]              linear_q;

  assign quadratic_total = quadratic_pair_q[0] + quadratic_pair_q[1];

  rsqrt_linear_rom u_linear_rom (
    .index       (index_q[1]),
    .linear_term (linear_term)
  );

  always_ff @(posedge clk) begin
    quadratic_rounded_q <= {quadratic_total[20:13],
                            quadratic_total[12] & !low_bits_zero(32'(quadratic_pair_q[0]), 32'(quadratic_pair_q[1]), 12)};
    linear_q <= linear_term;
  end

  // stage 4: t1 = c1 + RNE(c2 * u / 2^12), and the digits of u
  logic [12:0]      slope_q;
  argument_digits_t argument_digits;
  argument_digits_t argument_digits_q;

  booth_encoder #(
    .WIDTH (14)
  ) u_argument_encoder (
    .multiplier     ({2'b00, u_q[2]}),
    .digit_one      (argument_digits.one),
    .digit_two      (argument_digits.two),
    .digit_negative (argument_digits.negative)
  );

  always_ff @(posedge clk) begin
    slope_q <= linear_q + 13'(quadratic_rounded_q);
    argument_digits_q <= argument_digits;
  end

  // stage 5: t1 * u plus half of 2^12
  logic [7:0][SLOPE_WIDTH-1:0] slope_rows;
  logic [1:0][SLOPE_WIDTH-1:0] slope_pair;
  logic [1:0][SLOPE_WIDTH-1:0] slope_pair_q;

  booth_rows #(
    .MULTIPLICAND_WIDTH (13),
    .DIGITS             (7),
    .WIDTH              (SLOPE_WIDTH)
  ) u_slope_rows (
    .multiplicand   (slope_q),
    .digit_one      (argument_digits_q.one),
    .digit_two      (argument_digits_q.two),
    .digit_negative (argument_digits_q.negative),
    .rows           (slope_rows)
  );

  carry_save_tree #(
    .WIDTH   (SLOPE_WIDTH),
    .INPUTS  (9),
    .OUTPUTS (2)
  ) u_slope_tree (
    .rows    ({SLOPE_WIDTH'(2048), slope_rows}),
    .reduced (slope_pair)
  );

  always_ff @(posedge clk) begin
    slope_pair_q <= slope_pair;
  end

  // stage 6: round to even, fetch c0
  logic [SLOPE_WIDTH-1:0] slope_total;
  logic [15:0]            constant_term;
  logic [13:0]            slope_rounded_q;
  logic [15:0]            constant_q;

  assign slope_total = slope_pair_q[0] + slope_pair_q[1];

  rsqrt_constant_rom u_constant_rom (
    .index         (index_q[4]),
    .constant_term (constant_term)
  );

  always_ff @(posedge clk) begin
    slope_rounded_q <= {slope_total[25:13],
                        slope_total[12] & !low_bits_zero(32'(slope_pair_q[0]), 32'(slope_pair_q[1]), 12)};
    constant_q <= constant_term;
  end

  // stage 7: y = c0 + RNE(t1 * u / 2^12) and y14 = RNE(y / 8)
  // y stays in [0, 2^17) for every argument, so the clamp to [0, 16383]
  // is left out.
  logic [1:0][17:0] root_pair;
  logic [17:0]      root_total;
  logic             root_tie;

  carry_save_tree #(
    .WIDTH   (18),
    .INPUTS  (3),
    .OUTPUTS (2)
  ) u_root_adder (
    .rows    ({18'd4, 18'($signed(slope_rounded_q)), 18'(constant_q)}),
    .reduced (root_pair)
  );

  assign root_total = root_pair[0] + root_pair[1];
  assign root_tie = root_total[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    y14 <= {root_total[16:4], root_total[3] & !root_tie};
  end

endmodule
