module booth_encoder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/2-1:0] digit_one,
  output logic [WIDTH/2-1:0] digit_two,
  output logic [WIDTH/2-1:0] digit_negative
);

  logic [WIDTH:0] padded;

  assign padded = {multiplier, 1'b0};

  // radix-4 digit from bits 2i+1, 2i, 2i-1
  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = padded[2 * digit +: 3];
    assign digit_one[digit] = bits[1] ^ bits[0];
    assign digit_two[digit] = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    assign digit_negative[digit] = bits[2];
  end

endmodule
