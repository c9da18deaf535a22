module subpixel_divide (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [16:0] numerator,
  input  logic        [17:0] denominator,
  output logic               carry_valid,
  output logic signed [1:0]  carry,
  output logic               done,
  output logic signed [4:0]  offset
);

  // operands
  logic        negative;
  logic [17:0] divisor;
  logic [21:0] divisor_nine;
  logic        busy;
  logic [2:0]  step;
  logic        finish;

  // remainder and quotient, one bit a cycle
  logic [18:0] remainder;
  logic [4:0]  quotient;
  logic [17:0] difference;
  logic        fits;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      busy <= 1'b0;
      step <= 3'd0;
      finish <= 1'b0;
    end else begin
      carry_valid <= start;
      finish <= busy && step == 3'd4;
      if (start) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd4) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      negative <= numerator < 0;
      divisor <= denominator;
      divisor_nine <= {1'b0, denominator, 3'b000} + {4'b0000, denominator};
    end
  end

  // The offset reaches a whole pixel when 8 |n| / d exceeds 4.5, so 16 |n| > 9 d.
  // The remainder still holds |n| in the cycle after the start.
  always_comb begin
    logic [21:0] scaled;
    scaled = {1'b0, remainder[16:0], 4'b0000};
    if (scaled > divisor_nine) begin
      carry = negative ? -2'sd1 : 2'sd1;
    end else begin
      carry = 2'sd0;
    end
  end

  assign difference = remainder[17:0] - divisor;
  assign fits = remainder >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, numerator < 0 ? 17'(-numerator) : 17'(numerator)};
      quotient <= 5'd0;
    end else if (busy) begin
      remainder <= {fits ? difference : remainder[17:0], 1'b0};
      quotient <= {quotient[3:0], fits};
    end
  end

  // the quotient is 16 |n| / d, and the offset is half of it, rounded to nearest even
  logic [3:0] rounded;
  logic       exact;

  assign exact = remainder == 19'd0;

  always_comb begin
    if (divisor == 18'd0) begin
      rounded = 4'd0;
    end else if (!quotient[0]) begin
      rounded = quotient[4:1];
    end else if (!exact || quotient[1]) begin
      rounded = quotient[4:1] + 4'd1;
    end else begin
      rounded = quotient[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      offset <= 5'sd0;
    end else begin
      done <= finish;
      if (finish) begin
        offset <= negative ? -5'(rounded) : 5'(rounded);
      end
    end
  end

endmodule
