module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int DIGITS = 8,
  parameter int WIDTH = 33
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             digit_one,
  input  logic [DIGITS-1:0]             digit_two,
  input  logic [DIGITS-1:0]             digit_negative,
  output logic [DIGITS:0][WIDTH-1:0]    rows
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  // Each row keeps only its own bits, with the sign bit inverted, and the
  // last row takes one constant that stands for every row's sign
  // extension. The constant starts at bit MULTIPLICAND_WIDTH, above the
  // correction bits, as long as MULTIPLICAND_WIDTH > 2 * DIGITS - 2.
  function automatic logic [WIDTH-1:0] extension();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    end
    return total;
  endfunction

  logic [ROW_WIDTH-1:0] single;
  logic [ROW_WIDTH-1:0] double;
  logic [WIDTH-1:0]     corrections;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // a negative digit inverts its row and adds its one in the last row
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [ROW_WIDTH-1:0] selected;
    logic [ROW_WIDTH-1:0] signed_row;

    assign selected = ({ROW_WIDTH{digit_one[digit]}} & single) | ({ROW_WIDTH{digit_two[digit]}} & double);
    assign signed_row = selected ^ {ROW_WIDTH{digit_negative[digit]}};
    assign rows[digit] = WIDTH'({!signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * digit);
  end

  always_comb begin
    corrections = extension();
    for (int digit = 0; digit < DIGITS; digit++) begin
      corrections[2 * digit] = digit_negative[digit];
    end
  end

  assign rows[DIGITS] = corrections;

endmodule
