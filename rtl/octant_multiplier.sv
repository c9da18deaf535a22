module octant_multiplier #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   unity,
  input  logic                   inverse,
  input  logic [1:0]             octant,
  input  logic [LANES-1:0][16:0] in_re,
  input  logic [LANES-1:0][16:0] in_im,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

  // Twiddles at multiples of 45 degrees have parts 0, 23170, 32767 or
  // 32768 in magnitude, and equal magnitudes where both are nonzero. Each
  // output part is then one constant times vr, vi, vr + vi or vr - vi.
  // The constants go in as fixed radix-4 digits:
  //   2^15          = 2*4^7
  //   2^15 - 1      = 2*4^7 - 4^0
  //   23170         = 2*4^7 - 2*4^6 - 2*4^5 + 2*4^4 + 2*4^3 + 2*4^0
  localparam int WIDTH = 33;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << 15;

  localparam logic [1:0] SOURCE_RE = 2'd0;
  localparam logic [1:0] SOURCE_SUM = 2'd1;
  localparam logic [1:0] SOURCE_DIFFERENCE = 2'd2;
  localparam logic [1:0] SOURCE_IM = 2'd3;

  localparam logic [1:0] SCALE_FULL = 2'd0;
  localparam logic [1:0] SCALE_NEARLY = 2'd1;
  localparam logic [1:0] SCALE_DIAGONAL = 2'd2;

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  typedef struct packed {
    logic [1:0] source;
    digits_t    digits;
  } part_t;

  function automatic digits_t digits_of(input logic [1:0] scale, input logic negative);
    digits_t digits;
    case (scale)
      SCALE_NEARLY: begin
        digits.one = 8'b0000_0001;
        digits.two = 8'b1000_0000;
        digits.negative = negative ? 8'b1000_0000 : 8'b0000_0001;
      end
      SCALE_DIAGONAL: begin
        digits.one = 8'b0000_0000;
        digits.two = 8'b1111_1001;
        digits.negative = negative ? 8'b1001_1001 : 8'b0110_0000;
      end
      default: begin
        digits.one = 8'b0000_0000;
        digits.two = 8'b1000_0000;
        digits.negative = negative ? 8'b1000_0000 : 8'b0000_0000;
      end
    endcase
    return digits;
  endfunction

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

  // source, sign and constant of each part, by octant and direction
  part_t real_part;
  part_t imaginary_part;

  always_comb begin
    real_part.source = SOURCE_RE;
    real_part.digits = digits_of(SCALE_FULL, 1'b0);
    imaginary_part.source = SOURCE_IM;
    imaginary_part.digits = digits_of(SCALE_FULL, 1'b0);
    if (!unity) begin
      case ({inverse, octant})
        3'b001: begin
          real_part.source = SOURCE_SUM;
          real_part.digits = digits_of(SCALE_DIAGONAL, 1'b0);
          imaginary_part.source = SOURCE_DIFFERENCE;
          imaginary_part.digits = digits_of(SCALE_DIAGONAL, 1'b1);
        end
        3'b010: begin
          real_part.source = SOURCE_IM;
          real_part.digits = digits_of(SCALE_FULL, 1'b0);
          imaginary_part.source = SOURCE_RE;
          imaginary_part.digits = digits_of(SCALE_FULL, 1'b1);
        end
        3'b011: begin
          real_part.source = SOURCE_DIFFERENCE;
          real_part.digits = digits_of(SCALE_DIAGONAL, 1'b1);
          imaginary_part.source = SOURCE_SUM;
          imaginary_part.digits = digits_of(SCALE_DIAGONAL, 1'b1);
        end
        3'b101: begin
          real_part.source = SOURCE_DIFFERENCE;
          real_part.digits = digits_of(SCALE_DIAGONAL, 1'b0);
          imaginary_part.source = SOURCE_SUM;
          imaginary_part.digits = digits_of(SCALE_DIAGONAL, 1'b0);
        end
        3'b110: begin
          real_part.source = SOURCE_IM;
          real_part.digits = digits_of(SCALE_NEARLY, 1'b1);
          imaginary_part.source = SOURCE_RE;
          imaginary_part.digits = digits_of(SCALE_NEARLY, 1'b0);
        end
        3'b111: begin
          real_part.source = SOURCE_SUM;
          real_part.digits = digits_of(SCALE_DIAGONAL, 1'b1);
          imaginary_part.source = SOURCE_DIFFERENCE;
          imaginary_part.digits = digits_of(SCALE_DIAGONAL, 1'b0);
        end
        default: begin
        end
      endcase
    end
  end

  part_t   real_part_q;
  part_t   imaginary_part_q;
  digits_t real_digits_q;
  digits_t imaginary_digits_q;

  always_ff @(posedge clk) begin
    real_part_q <= real_part;
    imaginary_part_q <= imaginary_part;
    real_digits_q <= real_part_q.digits;
    imaginary_digits_q <= imaginary_part_q.digits;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [16:0]           re_q;
    logic [16:0]           im_q;
    logic [17:0]           re;
    logic [17:0]           im;
    logic [17:0]           sum;
    logic [17:0]           difference;
    logic [17:0]           real_source_q;
    logic [17:0]           imaginary_source_q;
    logic [8:0][WIDTH-1:0] real_rows;
    logic [8:0][WIDTH-1:0] imaginary_rows;
    logic [1:0][WIDTH-1:0] real_pair;
    logic [1:0][WIDTH-1:0] imaginary_pair;
    logic [1:0][WIDTH-1:0] real_pair_q;
    logic [1:0][WIDTH-1:0] imaginary_pair_q;
    logic [WIDTH-1:0]      real_total;
    logic [WIDTH-1:0]      imaginary_total;
    logic [16:0]           real_rounded;
    logic [16:0]           imaginary_rounded;

    // stage 1: operands
    always_ff @(posedge clk) begin
      re_q <= in_re[lane];
      im_q <= in_im[lane];
    end

    // stage 2: the multiplicand of each part
    assign re = 18'($signed(re_q));
    assign im = 18'($signed(im_q));
    assign sum = re + im;
    assign difference = re - im;

    always_ff @(posedge clk) begin
      real_source_q <= select(real_part_q.source, re, sum, difference, im);
      imaginary_source_q <= select(imaginary_part_q.source, re, sum, difference, im);
    end

    // stage 3: constant times multiplicand, plus half of 2^16
    booth_rows #(
      .MULTIPLICAND_WIDTH (18),
      .DIGITS             (8),
      .WIDTH              (WIDTH)
    ) u_real_rows (
      .multiplicand   (real_source_q),
      .digit_one      (real_digits_q.one),
      .digit_two      (real_digits_q.two),
      .digit_negative (real_digits_q.negative),
      .rows           (real_rows)
    );

    booth_rows #(
      .MULTIPLICAND_WIDTH (18),
      .DIGITS             (8),
      .WIDTH              (WIDTH)
    ) u_imaginary_rows (
      .multiplicand   (imaginary_source_q),
      .digit_one      (imaginary_digits_q.one),
      .digit_two      (imaginary_digits_q.two),
      .digit_negative (imaginary_digits_q.negative),
      .rows           (imaginary_rows)
    );

    carry_save_tree #(
      .WIDTH   (WIDTH),
      .INPUTS  (10),
      .OUTPUTS (2)
    ) u_real_tree (
      .rows    ({HALF, real_rows}),
      .reduced (real_pair)
    );

    carry_save_tree #(
      .WIDTH   (WIDTH),
      .INPUTS  (10),
      .OUTPUTS (2)
    ) u_imaginary_tree (
      .rows    ({HALF, imaginary_rows}),
      .reduced (imaginary_pair)
    );

    always_ff @(posedge clk) begin
      real_pair_q <= real_pair;
      imaginary_pair_q <= imaginary_pair;
    end

    // stage 4: final add, round to even and saturate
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

  function automatic logic [17:0] select(
    input logic [1:0]  source,
    input logic [17:0] re,
    input logic [17:0] sum,
    input logic [17:0] difference,
    input logic [17:0] im
  );
    case (source)
      SOURCE_SUM: return sum;
      SOURCE_DIFFERENCE: return difference;
      SOURCE_IM: return im;
      default: return re;
    endcase
  endfunction

endmodule
