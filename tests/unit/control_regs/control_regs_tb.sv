`timescale 1ps/100fs

module control_regs_tb;

  // clocks, rising edges aligned

  logic clk = 1'b1;
  logic axil_clk = 1'b0;

  always #454.5 clk = ~clk;
  always #909 axil_clk = ~axil_clk;

  int errors = 0;
  int clk_edge = 0;

  always @(posedge clk) clk_edge <= clk_edge + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL at clk edge %0d: %s", clk_edge, message);
  endtask

  // device under test

  logic        axil_reset_n = 1'b0;
  logic        clk_reset_n = 1'b0;
  logic        axil_rst_port;
  logic        axil_rst;
  logic        clk_rst_port;
  logic        clk_rst;
  logic        write = 1'b0;
  logic [9:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic        write_error;
  logic        read = 1'b0;
  logic [9:0]  read_address = '0;
  logic [31:0] read_data;
  logic        read_error;
  logic [1:0]  instance_number = 2'd2;
  logic        frame_sync = 1'b0;
  logic [4:0]  events = '0;
  logic [1:0]  line_errors = '0;
  logic [3:0]  levels = 4'b1010;
  logic        enable;
  logic [15:0] peak_threshold;

  reset_sync u_axil_reset (
    .clk       (axil_clk),
    .reset_n   (axil_reset_n),
    .test_mode (1'b0),
    .rst_port  (axil_rst_port),
    .rst       (axil_rst)
  );

  reset_sync u_clk_reset (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .test_mode (1'b0),
    .rst_port  (clk_rst_port),
    .rst       (clk_rst)
  );

  // counters in register order: frame, estimate, line error, failed tile, wait
  control_regs u_regs (
    .axil_clk        (axil_clk),
    .axil_rst        (axil_rst),
    .clk             (clk),
    .rst             (clk_rst),
    .test_mode       (1'b0),
    .write           (write),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read            (read),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_error      (read_error),
    .instance_number (instance_number),
    .frame_sync      (frame_sync),
    .frame_good      (events[0]),
    .estimate_done   (events[1]),
    .line_error      (line_errors),
    .tile_failed     (events[3]),
    .frame_waited    (events[4]),
    .busy            (levels[0]),
    .ref_valid       (levels[1]),
    .last_good_set   (levels[2]),
    .hold_off        (levels[3]),
    .enable          (enable),
    .peak_threshold  (peak_threshold)
  );

  // counter model
  // Events are driven 1 ps after a clk edge and counted at the next one.
  // history[n] holds the model after clk edge n. A line error event damages
  // one or two frames.

  logic [15:0] model [5];
  logic [15:0] history [int][5];
  int clear_edge = -1;
  int clear_edge_next = -1;
  int event_percent = 0;
  logic [4:0] schedule [int];
  logic seen_rst = 1'b1;

  always @(posedge clk) begin
    #1;
    for (int k = 0; k < 5; k++) begin
      logic [15:0] increment;
      increment = k == 2 ? {14'd0, line_errors} : {15'd0, events[k]};
      if (seen_rst) model[k] = 16'd0;
      else if (clk_edge == clear_edge || clk_edge == clear_edge_next) model[k] = increment;
      else model[k] = model[k] + increment;
      history[clk_edge][k] = model[k];
    end
    if (schedule.exists(clk_edge + 1)) events = schedule[clk_edge + 1];
    else for (int k = 0; k < 5; k++) events[k] = $urandom_range(99) < event_percent;
    line_errors = events[2] ? 2'd1 + 2'($urandom_range(1)) : 2'd0;
    seen_rst = clk_rst;
  end

  // local port

  task automatic axil_tick(int count = 1);
    repeat (count) begin
      @(posedge axil_clk);
      #2;
    end
  endtask

  // the write acts on the next axil_clk edge; returns that edge's clk index
  task automatic write_register(int index, logic [31:0] data, logic [3:0] strobe, logic error, output int edge_number);
    write = 1'b1;
    write_address = {8'(index), 2'b00};
    write_data = data;
    write_strobe = strobe;
    #1;
    if (write_error !== error) fail($sformatf("write to index %0d: error %b", index, write_error));
    axil_tick();
    edge_number = clk_edge;
    write = 1'b0;
  endtask

  // returns the value captured on the next axil_clk edge
  task automatic read_register(int index, output logic [31:0] value, output logic error, output int edge_number);
    read = 1'b1;
    read_address = {8'(index), 2'b00};
    axil_tick();
    edge_number = clk_edge;
    read = 1'b0;
    value = read_data;
    error = read_error;
  endtask

  logic        model_enable = 1'b1;
  logic [15:0] model_threshold = 16'h0800;
  int          model_sync = 0;

  task automatic check_all(string step);
    logic [31:0] value;
    logic error;
    int edge_number;
    logic [31:0] expected;
    for (int index = 0; index < 13; index++) begin
      read_register(index, value, error, edge_number);
      case (index)
        0: expected = 32'h4D450102;
        1: expected = {31'd0, model_enable};
        2: expected = {16'd0, model_threshold};
        3: expected = {26'd0, instance_number, levels};
        4, 5, 6, 7, 8: expected = {16'd0, history[edge_number - 1][index - 4]};
        9: expected = model_sync;
        default: expected = 32'd0;
      endcase
      if (value !== expected || error !== (index > 10))
        fail($sformatf("%s: index %0d read 0x%08h error %b, expected 0x%08h", step, index, value, error, expected));
    end
    if (enable !== model_enable || peak_threshold !== model_threshold) fail($sformatf("%s: settings outputs", step));
  endtask

  // a clear written on axil_clk edge A acts on clk edge A + 1; events are
  // placed on clk edges A - 1 .. A + 3, which covers both phases
  task automatic clear_trial(logic [4:0] around [5]);
    int write_edge;
    int base;
    base = clk_edge;
    // the write is sampled on the second axil_clk edge from here
    for (int n = 0; n < 5; n++) schedule[base + 3 + n] = around[n];
    axil_tick();
    write_register(10, 32'h1, 4'h1, 1'b0, write_edge);
    clear_edge = write_edge + 1;
    if (write_edge != base + 4) fail($sformatf("clear write at clk edge %0d, expected %0d", write_edge, base + 4));
    axil_tick(3);
  endtask

  initial begin
    int edge_number;
    logic [31:0] value;
    logic error;
    logic [4:0] around [5];

    axil_tick(4);
    axil_reset_n = 1'b1;
    clk_reset_n = 1'b1;
    axil_tick(6);
    check_all("reset values");

    $display("step: settings");
    write_register(1, 32'h0, 4'hE, 1'b0, edge_number);
    write_register(2, 32'h00001234, 4'h2, 1'b0, edge_number);
    model_threshold = 16'h1200;
    write_register(2, 32'hFFFF0056, 4'h5, 1'b0, edge_number);
    model_threshold = 16'h1256;
    write_register(1, 32'h0, 4'h1, 1'b0, edge_number);
    model_enable = 1'b0;
    write_register(0, 32'hFFFFFFFF, 4'hF, 1'b0, edge_number);
    write_register(4, 32'hFFFFFFFF, 4'hF, 1'b0, edge_number);
    write_register(11, 32'hFFFFFFFF, 4'hF, 1'b1, edge_number);
    write_register(255, 32'hFFFFFFFF, 4'hF, 1'b1, edge_number);
    check_all("settings");

    $display("step: frame sync");
    levels = 4'b0101;
    for (int k = 0; k < 5; k++) begin
      frame_sync = 1'b1;
      axil_tick(1 + k);
      frame_sync = 1'b0;
      axil_tick(2);
      model_sync++;
    end
    check_all("frame sync");

    $display("step: counter clear against events on both phases");
    event_percent = 60;
    axil_tick(30);
    for (int trial = 0; trial < 32; trial++) begin
      for (int n = 0; n < 5; n++)
        for (int k = 0; k < 5; k++) around[n][k] = ((trial + 7 * k) >> n) & 1;
      clear_trial(around);
      event_percent = 0;
      axil_tick(2);
      check_all($sformatf("clear trial %0d", trial));
      event_percent = 60;
      axil_tick(5);
    end

    $display("step: clears that do nothing, and two in a row");
    event_percent = 0;
    axil_tick(2);
    write_register(10, 32'h0, 4'hF, 1'b0, edge_number);
    write_register(10, 32'h1, 4'hE, 1'b0, edge_number);
    write_register(9, 32'h1, 4'hF, 1'b0, edge_number);
    axil_tick(2);
    check_all("no clear");
    begin
      int first;
      int second;
      event_percent = 100;
      axil_tick(3);
      write_register(10, 32'h1, 4'h1, 1'b0, first);
      clear_edge = first + 1;
      write_register(10, 32'hFFFFFFFF, 4'hF, 1'b0, second);
      clear_edge_next = second + 1;
      model_sync = 0;
      axil_tick(3);
      event_percent = 0;
      axil_tick(2);
      check_all("two clears");
      clear_edge_next = -1;
    end

    $display("step: reads while counting");
    event_percent = 50;
    for (int k = 0; k < 40; k++) begin
      read_register(4 + k % 5, value, error, edge_number);
      if (value !== {16'd0, history[edge_number - 1][k % 5]}) fail($sformatf("read while counting: 0x%08h", value));
    end
    event_percent = 0;

    $display("step: counter wrap");
    levels = 4'b1100;
    event_percent = 100;
    repeat (32770) @(posedge axil_clk);
    #2;
    event_percent = 0;
    axil_tick(2);
    check_all("wrap");

    $display("step: axil_clk reset alone, clear toggle high");
    write_register(10, 32'h1, 4'h1, 1'b0, edge_number);
    clear_edge = edge_number + 1;
    axil_tick(2);
    event_percent = 40;
    axil_tick(3);
    axil_reset_n = 1'b0;
    axil_tick(6);
    axil_reset_n = 1'b1;
    model_enable = 1'b1;
    model_threshold = 16'h0800;
    model_sync = 0;
    axil_tick(4);
    event_percent = 0;
    axil_tick(2);
    check_all("axil reset");

    $display("step: clk reset alone");
    levels = 4'b0011;
    write_register(2, 32'h00007FFF, 4'hF, 1'b0, edge_number);
    model_threshold = 16'h7FFF;
    event_percent = 40;
    axil_tick(5);
    clk_reset_n = 1'b0;
    axil_tick(4);
    check_all("during clk reset");
    clk_reset_n = 1'b1;
    axil_tick(4);
    event_percent = 0;
    axil_tick(2);
    check_all("clk reset");

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
