module offset_rotator (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [5:0]   offset,
  input  logic         load_even,
  input  logic         load_odd,
  input  logic [255:0] even_word,
  input  logic [255:0] odd_word,
  output logic [7:0]   pixel
);

  logic         even_clk;
  logic         odd_clk;
  logic [255:0] even_q;
  logic [255:0] odd_q;
  logic [5:0]   index_q;
  logic [511:0] window;

  // the window holds word columns 2n and 2n + 1, so pixel x of the level sits
  // at x mod 64 and a row that starts in an odd word wraps into the even one
  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= offset;
    end else begin
      index_q <= index_q + 6'd1;
    end
  end

  // each word register is written once a row
  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (load_even | rst),
    .test_enable (test_mode),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (load_odd | rst),
    .test_enable (test_mode),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= even_word;
  end

  always_ff @(posedge odd_clk) begin
    odd_q <= odd_word;
  end

  assign window = {odd_q, even_q};
  assign pixel = window[index_q * 8 +: 8];

endmodule
