`timescale 1ns/1ps

module vector_out_tb;

  localparam int DEPTH = 4;
  localparam int RECORDS = 40;

  logic        clk = 1'b0;
  logic        rst = 1'b0;
  logic        push = 1'b0;
  logic [31:0] record = '0;
  logic        last = 1'b0;
  logic        full;
  logic        sent_last;
  logic [31:0] vec_tdata;
  logic        vec_tvalid;
  logic        vec_tlast;
  logic        vec_tready = 1'b0;

  always #0.4545 clk = ~clk;

  vector_out dut (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst),
    .push       (push),
    .record     (record),
    .last       (last),
    .full       (full),
    .sent_last  (sent_last),
    .vec_tdata  (vec_tdata),
    .vec_tvalid (vec_tvalid),
    .vec_tlast  (vec_tlast),
    .vec_tready (vec_tready)
  );

  int errors = 0;
  int cycle = 0;
  logic checking = 1'b0;
  logic [31:0] sent [RECORDS];
  int pushed = 0;
  int taken = 0;
  logic [15:0] random_state = 16'hACE1;

  function automatic logic random_bit();
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    return random_state[0];
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // east port against the pushed order
  always @(posedge clk) begin
    cycle++;
    if (checking && vec_tvalid && vec_tready) begin
      if (taken >= pushed)
        fail($sformatf("record %08h sent, none pushed", vec_tdata));
      else if (vec_tdata !== sent[taken])
        fail($sformatf("record %0d: %08h sent, %08h pushed", taken, vec_tdata, sent[taken]));
      if (vec_tlast !== (taken == RECORDS - 1))
        fail($sformatf("vec_tlast %0d on record %0d", vec_tlast, taken));
      taken++;
    end
  end

  task automatic push_record(input int number);
    record = 32'h5A000000 | number;
    last = number == RECORDS - 1;
    push = 1'b1;
    sent[number] = record;
    @(negedge clk);
    push = 1'b0;
  endtask

  initial begin
    logic overfill;
    overfill = $test$plusargs("overfill");
    for (int i = 0; i < RECORDS; i++)
      sent[i] = '0;
    @(negedge clk);

    // pushes before the first reset, queue state unknown
    push = 1'b1;
    repeat (8) @(negedge clk);
    push = 1'b0;
    $display("before reset: 8 pushes with the queue state unknown");

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    @(negedge clk);

    // records as the sequencer pushes them, with random backpressure
    while (pushed < RECORDS) begin
      vec_tready = random_bit();
      if (!full && random_bit()) begin
        push_record(pushed);
        pushed++;
      end else begin
        @(negedge clk);
      end
    end
    vec_tready = 1'b1;
    repeat (10) @(negedge clk);
    if (taken != RECORDS)
      fail($sformatf("%0d of %0d records sent", taken, RECORDS));
    $display("traffic: %0d records pushed, %0d sent", pushed, taken);

    // one record more than the queue holds, with the east port stopped
    if (overfill) begin
      vec_tready = 1'b0;
      for (int i = 0; i < DEPTH + 2; i++) begin
        if (i == DEPTH + 1)
          $display("overfill: push %0d into a full queue at cycle %0d", i + 1, cycle + 1);
        record = 32'hF0000000 | i;
        push = 1'b1;
        @(negedge clk);
      end
      push = 1'b0;
      repeat (4) @(negedge clk);
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #10000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
