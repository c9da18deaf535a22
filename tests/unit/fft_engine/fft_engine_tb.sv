`timescale 1ns/1ps

module fft_engine_tb #(
  parameter int LANES = 1
);

  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = 48;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_SAMPLES = MAX_ROWS * 32 * 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always begin
    #0.5;
    clk = !clk;
  end

  // dut
  logic                   in_valid = 1'b0;
  logic                   in_row_start = 1'b0;
  logic                   in_inverse = 1'b0;
  logic [TAG_WIDTH-1:0]   in_tag = '0;
  logic [LANES-1:0][15:0] in_re = '0;
  logic [LANES-1:0][15:0] in_im = '0;
  logic                   out_valid;
  logic                   out_row_start;
  logic [4:0]             out_pos;
  logic [TAG_WIDTH-1:0]   out_tag;
  logic [LANES-1:0][15:0] out_re;
  logic [LANES-1:0][15:0] out_im;

  fft_engine #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_row_start  (in_row_start),
    .in_inverse    (in_inverse),
    .in_tag        (in_tag),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_valid     (out_valid),
    .out_row_start (out_row_start),
    .out_pos       (out_pos),
    .out_tag       (out_tag),
    .out_re        (out_re),
    .out_im        (out_im)
  );

  // vectors
  logic [31:0] schedule [MAX_ROWS + 1];
  logic [31:0] inputs [MAX_SAMPLES];
  logic [31:0] expected [MAX_SAMPLES];
  int          rows;
  string       directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL: no +vectors=DIRECTORY");
    end
    $readmemh({directory, "/schedule.hex"}, schedule);
    $readmemh({directory, "/input.hex"}, inputs);
    $readmemh({directory, "/expected.hex"}, expected);
    rows = int'(schedule[0]);
    if (rows < 1 || rows > MAX_ROWS) begin
      $fatal(1, "FAIL: bad row count %0d", rows);
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // row start cycles, in order
  int start_cycle [MAX_ROWS];
  int rows_sent = 0;
  bit sending_done = 1'b0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int row = 0; row < rows; row++) begin
      int gap;
      gap = int'(schedule[row + 1][31:16]);
      repeat (gap) @(negedge clk);
      for (int position = 0; position < 32; position++) begin
        in_valid = 1'b1;
        in_row_start = position == 0;
        if (position == 0) begin
          in_inverse = schedule[row + 1][8];
          in_tag = schedule[row + 1][7:0];
          start_cycle[row] = cycle;
        end else begin
          in_inverse = 1'bx;
          in_tag = 'x;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          in_re[lane] = inputs[(row * 32 + position) * LANES + lane][31:16];
          in_im[lane] = inputs[(row * 32 + position) * LANES + lane][15:0];
        end
        @(negedge clk);
      end
      in_valid = 1'b0;
      in_row_start = 1'b0;
      in_re = 'x;
      in_im = 'x;
      rows_sent = row + 1;
    end
    sending_done = 1'b1;
  end

  // checks
  int compared = 0;
  int misses = 0;
  int row_out = 0;
  int position_out = 0;

  task automatic miss(input string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS row %0d position %0d: %s", row_out, position_out, text);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (row_out >= rows) begin
        miss("output beyond the last row");
      end else begin
        if (out_pos != 5'(position_out)) begin
          miss($sformatf("out_pos %0d", out_pos));
        end
        if (out_row_start != (position_out == 0)) begin
          miss($sformatf("out_row_start %0d", out_row_start));
        end
        if (out_tag != schedule[row_out + 1][7:0]) begin
          miss($sformatf("out_tag %02x, expected %02x", out_tag, schedule[row_out + 1][7:0]));
        end
        if (position_out == 0 && cycle - start_cycle[row_out] != LATENCY) begin
          miss($sformatf("latency %0d", cycle - start_cycle[row_out]));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          logic [31:0] want;
          want = expected[(row_out * 32 + position_out) * LANES + lane];
          compared++;
          if (out_re[lane] != want[31:16] || out_im[lane] != want[15:0]) begin
            miss($sformatf("lane %0d (%0d, %0d), expected (%0d, %0d)", lane,
                           $signed(out_re[lane]), $signed(out_im[lane]),
                           $signed(want[31:16]), $signed(want[15:0])));
          end
        end
        position_out++;
        if (position_out == 32) begin
          position_out = 0;
          row_out++;
        end
      end
    end else if (!rst && out_row_start) begin
      miss("out_row_start without out_valid");
    end
  end

  // the gate stops the clock when idle and test mode opens it
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  initial begin
    int idle_edges;
    int test_edges;
    wait (sending_done);
    repeat (LATENCY + 8) @(negedge clk);
    idle_edges = gated_edges;
    repeat (20) @(negedge clk);
    idle_edges = gated_edges - idle_edges;
    test_mode = 1'b1;
    @(negedge clk);
    test_edges = gated_edges;
    repeat (20) @(negedge clk);
    test_edges = gated_edges - test_edges;
    if (idle_edges != 0) begin
      miss($sformatf("%0d gated clock edges while idle", idle_edges));
    end
    if (test_edges != 20) begin
      miss($sformatf("%0d gated clock edges in 20 test mode cycles", test_edges));
    end
    if (row_out != rows) begin
      miss($sformatf("%0d of %0d rows came out", row_out, rows));
    end
    $display("fft_engine LANES %0d: %0d rows, %0d samples compared, %0d misses", LANES, rows, compared, misses);
    if (misses != 0) begin
      $display("FAIL");
      $fatal(1, "fft_engine_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $fatal(1, "fft_engine_tb watchdog");
  end

endmodule
