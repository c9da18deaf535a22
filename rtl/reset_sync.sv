module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_port,
  output logic rst
);

  logic [2:0] stage;

  // assertion and release both wait for a clock edge, so no flop of the
  // domain ever sees an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~reset_n};
  end

  // scan capture drives the reset straight from the pin
  assign rst_port = test_mode ? ~reset_n : stage[1];
  assign rst = test_mode ? ~reset_n : stage[2];

endmodule
