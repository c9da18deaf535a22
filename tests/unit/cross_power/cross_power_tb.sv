`timescale 1ns/1ps

module cross_power_tb;

  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = 19;
  localparam int ROOT_LATENCY = 7;
  localparam int MAX_BINS = 65536;
  localparam int ROOTS = 98305;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always begin
    #0.5;
    clk = !clk;
  end

  // dut
  logic                 in_valid = 1'b0;
  logic [15:0]          ref_re = '0;
  logic [15:0]          ref_im = '0;
  logic [15:0]          cur_re = '0;
  logic [15:0]          cur_im = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [15:0]          out_re;
  logic [15:0]          out_im;
  logic [TAG_WIDTH-1:0] out_tag;

  cross_power #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .ref_re    (ref_re),
    .ref_im    (ref_im),
    .cur_re    (cur_re),
    .cur_im    (cur_im),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag)
  );

  // the root table alone, over every argument
  logic [4:0]  root_index = '0;
  logic [11:0] root_u = '0;
  logic [13:0] root_y14;

  rsqrt_table u_root (
    .clk     (clk),
    .u_index (root_index),
    .u       (root_u),
    .y14     (root_y14)
  );

  // vectors
  logic [79:0] stimulus [MAX_BINS + 1];
  logic [31:0] expected [MAX_BINS];
  logic [30:0] roots [ROOTS + 1];
  int          bin_count;
  string       directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL: no +vectors=DIRECTORY");
    end
    $readmemh({directory, "/bins.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/roots.hex"}, roots);
    bin_count = int'(stimulus[0]);
    if (bin_count < 1 || bin_count > MAX_BINS || int'(roots[0]) != ROOTS) begin
      $fatal(1, "FAIL: bad vector counts");
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus, with gaps
  int  sent_cycle [MAX_BINS];
  bit  sending_done = 1'b0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < bin_count; index++) begin
      repeat (int'(stimulus[index + 1][79:72])) @(negedge clk);
      in_valid = 1'b1;
      in_tag = stimulus[index + 1][71:64];
      ref_re = stimulus[index + 1][63:48];
      ref_im = stimulus[index + 1][47:32];
      cur_re = stimulus[index + 1][31:16];
      cur_im = stimulus[index + 1][15:0];
      sent_cycle[index] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      ref_re = 'x;
      ref_im = 'x;
      cur_re = 'x;
      cur_im = 'x;
    end
    sending_done = 1'b1;
  end

  // checks
  int compared = 0;
  int misses = 0;
  int received = 0;

  task automatic miss(input string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS %s", text);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (received >= bin_count) begin
        miss("output beyond the last bin");
      end else begin
        compared++;
        if (cycle - sent_cycle[received] != LATENCY) begin
          miss($sformatf("bin %0d: latency %0d", received, cycle - sent_cycle[received]));
        end
        if (out_tag != stimulus[received + 1][71:64]) begin
          miss($sformatf("bin %0d: tag %02x", received, out_tag));
        end
        if ({out_re, out_im} != expected[received]) begin
          miss($sformatf("bin %0d: ref (%0d, %0d) cur (%0d, %0d) gave (%0d, %0d), expected (%0d, %0d)",
                         received, $signed(stimulus[received + 1][63:48]), $signed(stimulus[received + 1][47:32]),
                         $signed(stimulus[received + 1][31:16]), $signed(stimulus[received + 1][15:0]),
                         $signed(out_re), $signed(out_im),
                         $signed(expected[received][31:16]), $signed(expected[received][15:0])));
        end
      end
      received++;
    end
  end

  // root sweep, one argument per cycle
  int root_compared = 0;

  initial begin
    repeat (4) @(negedge clk);
    for (int index = 0; index < ROOTS + ROOT_LATENCY; index++) begin
      if (index < ROOTS) begin
        root_index = roots[index + 1][30:26];
        root_u = roots[index + 1][25:14];
      end
      if (index >= ROOT_LATENCY) begin
        root_compared++;
        if (root_y14 != roots[index - ROOT_LATENCY + 1][13:0]) begin
          miss($sformatf("root index %0d u %0d: y14 %0d, expected %0d", roots[index - ROOT_LATENCY + 1][30:26],
                         roots[index - ROOT_LATENCY + 1][25:14], root_y14, roots[index - ROOT_LATENCY + 1][13:0]));
        end
      end
      @(negedge clk);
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
    wait (root_compared == ROOTS);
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
    if (received != bin_count) begin
      miss($sformatf("%0d of %0d bins came out", received, bin_count));
    end
    $display("cross_power: %0d bins compared, rsqrt_table: %0d arguments compared, %0d misses",
             compared, root_compared, misses);
    if (misses != 0) begin
      $display("FAIL");
      $fatal(1, "cross_power_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL: watchdog");
    $fatal(1, "cross_power_tb watchdog");
  end

endmodule
