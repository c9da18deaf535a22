module vector_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  input  logic        push,
  input  logic [31:0] record,
  input  logic        last,
  output logic        full,
  output logic        sent_last,

  output logic [31:0] vec_tdata,
  output logic        vec_tvalid,
  output logic        vec_tlast,
  input  logic        vec_tready
);

  localparam int DEPTH = 4;

  logic [32:0] entry [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        advance;
  logic        pop;
  logic        valid_q;
  logic [31:0] data_q;
  logic        last_q;

  // the east register takes a new record when it is empty or being read
  assign advance = !valid_q || vec_tready;
  assign pop = advance && count != 3'd0;
  // a tile is started while the previous tile's record is still to come, so the
  // sequencer waits until both records fit
  assign full = count >= 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= {last, record};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // east port
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
      data_q <= 32'd0;
    end else if (pop) begin
      {last_q, data_q} <= entry[head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_last <= 1'b0;
    end else begin
      sent_last <= valid_q && vec_tready && last_q;
    end
  end

  assign vec_tvalid = valid_q;
  assign vec_tdata = data_q;
  assign vec_tlast = last_q;

  // Every flop, rst included, starts at random, so the checks wait for the
  // first cycle in reset. An assertion's action records that cycle, so that
  // synthesis, which skips assertions, builds no flop for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    assert (reset_seen || !rst) else reset_seen <= 1'b1;
    if (reset_seen && !rst) begin
      assert (!(push && count == 3'(DEPTH))) else $error("record pushed into a full vector queue");
    end
  end

endmodule
