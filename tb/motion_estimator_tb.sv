module motion_estimator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_DEPTH = 65536;
  localparam int SYNTHETIC_BASE = BEAT_DEPTH - 1024;
  localparam int RECORD_DEPTH = 8192;
  localparam int LOG_DEPTH = 256;
  localparam int FRAME_BEATS = 2688;
  localparam int FRAME_LINES = 224;
  localparam int TILES = 59;
  localparam int TILE_LIMIT = 6500;
  localparam int FRAME_LIMIT = 384000;
  localparam int PAN_TOLERANCE = 8;
  localparam int FIRST_TRANSFER_EDGE = 5;
  localparam int FOLLOW_CYCLES = 8;
  localparam int HELD_RECORDS = 5;
  localparam int HOLD_CYCLES = 60000;
  localparam int LONG_STALL = 65000;
  localparam int SHORT_STALL = 4000;
  localparam int STATUS_SPACING = 250;

  localparam logic [9:0] ID_OFFSET = 10'h000;
  localparam logic [9:0] CONTROL_OFFSET = 10'h004;
  localparam logic [9:0] THRESHOLD_OFFSET = 10'h008;
  localparam logic [9:0] STATUS_OFFSET = 10'h00C;
  localparam logic [9:0] FRAME_COUNT_OFFSET = 10'h010;
  localparam logic [9:0] ESTIMATE_COUNT_OFFSET = 10'h014;
  localparam logic [9:0] LINE_ERROR_COUNT_OFFSET = 10'h018;
  localparam logic [9:0] FAILED_TILE_COUNT_OFFSET = 10'h01C;
  localparam logic [9:0] WAIT_COUNT_OFFSET = 10'h020;
  localparam logic [9:0] FRAME_SYNC_COUNT_OFFSET = 10'h024;
  localparam logic [9:0] COUNTER_CLEAR_OFFSET = 10'h028;
  localparam logic [31:0] ID_VALUE = 32'h4D450102;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 0;
  logic        axil_clk = 0;
  logic        reset_n = 0;
  logic        scan_enable = 0;
  logic        test_mode = 0;
  logic [63:0] pyr_tdata = 0;
  logic        pyr_tvalid = 0;
  logic        pyr_tuser = 0;
  logic        pyr_tlast = 0;
  logic        pyr_tready;
  logic [31:0] vec_tdata;
  logic        vec_tvalid;
  logic        vec_tlast;
  logic        vec_tready = 0;
  logic [11:0] south_axil_awaddr = 0;
  logic        south_axil_awvalid = 0;
  logic        south_axil_awready;
  logic [31:0] south_axil_wdata = 0;
  logic [3:0]  south_axil_wstrb = 0;
  logic        south_axil_wvalid = 0;
  logic        south_axil_wready;
  logic [1:0]  south_axil_bresp;
  logic        south_axil_bvalid;
  logic        south_axil_bready = 0;
  logic [11:0] south_axil_araddr = 0;
  logic        south_axil_arvalid = 0;
  logic        south_axil_arready;
  logic [31:0] south_axil_rdata;
  logic [1:0]  south_axil_rresp;
  logic        south_axil_rvalid;
  logic        south_axil_rready = 0;
  logic        south_axil_reset_n = 0;
  logic        south_frame_sync = 0;
  logic [1:0]  south_strap = 0;
  logic [7:0]  south_scan_in = 0;
  logic [11:0] north_axil_awaddr;
  logic        north_axil_awvalid;
  logic        north_axil_awready;
  logic [31:0] north_axil_wdata;
  logic [3:0]  north_axil_wstrb;
  logic        north_axil_wvalid;
  logic        north_axil_wready;
  logic [1:0]  north_axil_bresp;
  logic        north_axil_bvalid;
  logic        north_axil_bready;
  logic [11:0] north_axil_araddr;
  logic        north_axil_arvalid;
  logic        north_axil_arready;
  logic [31:0] north_axil_rdata;
  logic [1:0]  north_axil_rresp;
  logic        north_axil_rvalid;
  logic        north_axil_rready;
  logic        north_axil_reset_n;
  logic        north_frame_sync;
  logic [1:0]  north_strap;
  logic [7:0]  north_scan_out;

  logic neighbour_stall = 0;
  logic neighbour_checking = 0;

  motion_estimator dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .reset_n(reset_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .pyr_tdata(pyr_tdata),
    .pyr_tvalid(pyr_tvalid),
    .pyr_tuser(pyr_tuser),
    .pyr_tlast(pyr_tlast),
    .pyr_tready(pyr_tready),
    .vec_tdata(vec_tdata),
    .vec_tvalid(vec_tvalid),
    .vec_tlast(vec_tlast),
    .vec_tready(vec_tready),
    .south_axil_awaddr(south_axil_awaddr),
    .south_axil_awvalid(south_axil_awvalid),
    .south_axil_awready(south_axil_awready),
    .south_axil_wdata(south_axil_wdata),
    .south_axil_wstrb(south_axil_wstrb),
    .south_axil_wvalid(south_axil_wvalid),
    .south_axil_wready(south_axil_wready),
    .south_axil_bresp(south_axil_bresp),
    .south_axil_bvalid(south_axil_bvalid),
    .south_axil_bready(south_axil_bready),
    .south_axil_araddr(south_axil_araddr),
    .south_axil_arvalid(south_axil_arvalid),
    .south_axil_arready(south_axil_arready),
    .south_axil_rdata(south_axil_rdata),
    .south_axil_rresp(south_axil_rresp),
    .south_axil_rvalid(south_axil_rvalid),
    .south_axil_rready(south_axil_rready),
    .south_axil_reset_n(south_axil_reset_n),
    .south_frame_sync(south_frame_sync),
    .south_strap(south_strap),
    .south_scan_in(south_scan_in),
    .north_axil_awaddr(north_axil_awaddr),
    .north_axil_awvalid(north_axil_awvalid),
    .north_axil_awready(north_axil_awready),
    .north_axil_wdata(north_axil_wdata),
    .north_axil_wstrb(north_axil_wstrb),
    .north_axil_wvalid(north_axil_wvalid),
    .north_axil_wready(north_axil_wready),
    .north_axil_bresp(north_axil_bresp),
    .north_axil_bvalid(north_axil_bvalid),
    .north_axil_bready(north_axil_bready),
    .north_axil_araddr(north_axil_araddr),
    .north_axil_arvalid(north_axil_arvalid),
    .north_axil_arready(north_axil_arready),
    .north_axil_rdata(north_axil_rdata),
    .north_axil_rresp(north_axil_rresp),
    .north_axil_rvalid(north_axil_rvalid),
    .north_axil_rready(north_axil_rready),
    .north_axil_reset_n(north_axil_reset_n),
    .north_frame_sync(north_frame_sync),
    .north_strap(north_strap),
    .north_scan_out(north_scan_out)
  );

  north_neighbour u_north (
    .axil_clk(axil_clk),
    .drive_clk(clk),
    .reset_n(north_axil_reset_n),
    .stall(neighbour_stall),
    .checking(neighbour_checking),
    .awaddr(north_axil_awaddr),
    .awvalid(north_axil_awvalid),
    .awready(north_axil_awready),
    .wdata(north_axil_wdata),
    .wstrb(north_axil_wstrb),
    .wvalid(north_axil_wvalid),
    .wready(north_axil_wready),
    .bresp(north_axil_bresp),
    .bvalid(north_axil_bvalid),
    .bready(north_axil_bready),
    .araddr(north_axil_araddr),
    .arvalid(north_axil_arvalid),
    .arready(north_axil_arready),
    .rdata(north_axil_rdata),
    .rresp(north_axil_rresp),
    .rvalid(north_axil_rvalid),
    .rready(north_axil_rready)
  );

  // run state
  string test_name = "";
  string run_tests = "";
  int errors = 0;
  logic checking = 0;
  longint cycle = 0;
  longint watchdog_limit = 100000;
  longint last_progress_cycle = 0;
  logic axil_progress = 0;

  // case data
  logic [67:0] beat_memory [BEAT_DEPTH];
  logic [31:0] expected_records [RECORD_DEPTH];
  logic [31:0] count_memory [2];
  logic [15:0] case_thresholds [3];
  int beat_total = 0;
  int record_total = 0;
  int expected_total = 0;
  int case_good_first [64];
  int case_good_count = 0;
  int case_damaged_count = 0;

  // clk reset tracking
  int clk_reset_edges = 0;
  int clk_release_edges = 0;
  int clk_reset_length = 0;
  logic clk_blocked = 0;
  logic clk_near_reset = 0;

  // frame model
  logic frame_open = 0;
  int frame_line = 0;
  int frame_beat = 0;
  int good_frames = 0;
  logic reference_valid = 0;
  logic next_set = 0;
  logic last_good_set = 0;
  logic control_enable = 1;
  int beats_accepted = 0;
  longint last_frame_end_cycle = 0;
  longint line_error_cycles [LOG_DEPTH];
  int line_error_events = 0;
  longint holdoff_end_cycle = 0;
  logic tready_reported = 0;

  // register models
  int frame_count_model = 0;
  int estimate_count_model = 0;
  int line_error_model = 0;
  int failed_tile_model = 0;
  int wait_model = 0;
  int frame_sync_model = 0;

  // estimation model
  logic estimation_active = 0;
  logic holdoff = 0;
  logic waited = 0;
  logic estimation_parity = 0;
  longint estimation_start_cycle = 0;
  longint previous_record_cycle = 0;
  int record_position = 0;
  int record_next = 0;
  int records_seen = 0;
  int estimations_started = 0;
  int estimations_done = 0;
  int failed_in_run = 0;
  logic [11:0] vector_x [TILES];
  logic [11:0] vector_y [TILES];
  longint longest_tile = 0;
  longint longest_frame = 0;
  bit east_stalled = 0;
  longint longest_second = 0;
  longint steady_tile = 0;
  longint pan_deviation = 0;
  logic pan_check = 0;
  logic vec_pending = 0;
  logic [31:0] vec_pending_data = 0;
  logic vec_pending_last = 0;
  longint busy_low_from = 64'h7FFFFFFFFFFFFFFF;

  // axil tracking
  int axil_cycle_count = 0;
  int axil_reset_edges = 0;
  int axil_release_edges = 0;
  int axil_reset_length = 0;
  logic axil_blocked = 0;
  logic axil_near_reset = 0;
  logic axil_quiet = 0;
  int south_aw_count = 0;
  int south_w_count = 0;
  int south_b_count = 0;
  int south_ar_count = 0;
  int south_r_count = 0;
  int south_ar_edge = 0;
  int south_w_edge = 0;
  int south_b_edge = 0;
  logic [1:0] last_bresp = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0] last_rresp = 0;
  logic [31:0] read_data_log [LOG_DEPTH];
  logic [1:0] read_response_log [LOG_DEPTH];
  logic [1:0] write_response_log [LOG_DEPTH];
  logic b_pending = 0;
  logic [1:0] b_pending_response = 0;
  logic r_pending = 0;
  logic [31:0] r_pending_data = 0;
  logic [1:0] r_pending_response = 0;
  logic previous_frame_sync = 0;
  int frame_sync_edges [LOG_DEPTH];
  int frame_sync_events = 0;
  logic held_aw = 0;
  int axil_resets = 0;
  logic [3:0] axil_reported = 0;
  logic [1:0] clk_reported = 0;
  logic held_w = 0;
  logic held_ar = 0;
  logic [1:0] previous_strap = 0;
  int strap_stable_edges = 0;

  // bench master
  logic axil_abort = 0;
  int ready_delay = 0;
  logic stream_stop = 0;
  logic stream_running = 0;
  logic [15:0] random_state = 16'h1D0F;

  initial begin
    for (int i = 0; i < BEAT_DEPTH; i++)
      beat_memory[i] = 0;
    for (int i = 0; i < RECORD_DEPTH; i++)
      expected_records[i] = 0;
    for (int i = 0; i < LOG_DEPTH; i++) begin
      line_error_cycles[i] = 0;
      frame_sync_edges[i] = 0;
      read_data_log[i] = 0;
      read_response_log[i] = 0;
      write_response_log[i] = 0;
    end
    for (int i = 0; i < 64; i++)
      case_good_first[i] = 0;
    for (int i = 0; i < TILES; i++) begin
      vector_x[i] = 0;
      vector_y[i] = 0;
    end
    count_memory[0] = 0;
    count_memory[1] = 0;
    foreach (case_thresholds[i])
      case_thresholds[i] = 0;
  end

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    int low_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = (period_ps + 1) / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1;
      axil_clk = !axil_clk;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  always @(posedge clk)
    if (vec_tvalid && !vec_tready)
      east_stalled = 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    if (errors == 12)
      finish_run();
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_north.protocol_errors;
    $display("FIGURE cycles %0d", cycle);
    // throughput figures only from runs whose east stream never stalls
    if (estimations_done > 0 && !east_stalled) begin
      $display("FIGURE tile_cycles %0d", longest_tile);
      $display("FIGURE frame_cycles %0d", longest_frame);
    end
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", run_tests, total);
    $finish;
  endtask

  function automatic logic random_bit();
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    return random_state[0];
  endfunction

  // tile geometry
  function automatic int level_of(input int tile);
    if (tile == 0)
      return 2;
    if (tile < 10)
      return 1;
    return 0;
  endfunction

  function automatic int parent_of(input int tile);
    int row;
    int column;
    if (tile < 10)
      return 0;
    row = (tile - 10) / 7;
    column = (tile - 10) % 7;
    return 1 + 3 * (row / 2 > 2 ? 2 : row / 2) + (column / 2 > 2 ? 2 : column / 2);
  endfunction

  function automatic logic [11:0] saturate12(input int value);
    if (value > 2047)
      return 12'h7FF;
    if (value < -2048)
      return 12'h800;
    return value[11:0];
  endfunction

  function automatic int signed12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int line_length(input int line);
    if (line < 128)
      return 16;
    if (line < 192)
      return 8;
    return 4;
  endfunction

  // case files
  task automatic load_case(input string name);
    string folder;
    string files [3];
    int handle;
    folder = {"tests/cases/", name, "/"};
    files[0] = {folder, "counts.hex"};
    files[1] = {folder, "beats.hex"};
    files[2] = {folder, "records.hex"};
    foreach (files[i]) begin
      handle = $fopen(files[i], "r");
      if (handle == 0) begin
        fail({"cannot read ", files[i]});
        finish_run();
      end
      $fclose(handle);
    end
    $readmemh(files[0], count_memory);
    beat_total = int'(count_memory[0]);
    record_total = int'(count_memory[1]);
    if (beat_total <= 0 || beat_total > SYNTHETIC_BASE || record_total < 0 || record_total > RECORD_DEPTH / 2) begin
      fail($sformatf("case %s holds %0d beats and %0d records", name, beat_total, record_total));
      finish_run();
    end
    $readmemh(files[1], beat_memory, 0, beat_total - 1);
    if (record_total > 0)
      $readmemh(files[2], expected_records, 0, record_total - 1);
    expected_total = record_total;
    scan_case();
    if (record_total != TILES * (case_good_count > 0 ? case_good_count - 1 : 0))
      fail($sformatf("case %s: %0d good frames but %0d records", name, case_good_count, record_total));
    $display("case %s: %0d beats, %0d good frames, %0d damaged, %0d records", name, beat_total, case_good_count,
             case_damaged_count, record_total);
  endtask

  task automatic load_thresholds(input string name, input int count);
    string file;
    int handle;
    file = {"tests/cases/", name, "/thresholds.hex"};
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail({"cannot read ", file});
      finish_run();
    end
    $fclose(handle);
    $readmemh(file, case_thresholds, 0, count - 1);
  endtask

  // frame starts of the case, by the stream rules
  task automatic scan_case();
    logic open;
    int line;
    int beat;
    int start;
    logic user;
    logic last;
    open = 0;
    line = 0;
    beat = 0;
    start = 0;
    case_good_count = 0;
    case_damaged_count = 0;
    for (int i = 0; i < beat_total; i++) begin
      user = beat_memory[i][65];
      last = beat_memory[i][64];
      if (user) begin
        if (open)
          case_damaged_count++;
        open = 1;
        line = 0;
        beat = 0;
        start = i;
      end
      if (open) begin
        if (last != (beat == line_length(line) - 1)) begin
          case_damaged_count++;
          open = 0;
        end else if (last) begin
          beat = 0;
          line++;
          if (line == FRAME_LINES) begin
            open = 0;
            if (case_good_count < 64)
              case_good_first[case_good_count] = start;
            case_good_count++;
          end
        end else begin
          beat++;
        end
      end
    end
  endtask

  // clk domain model
  task automatic abandon_clk_state();
    frame_open = 0;
    good_frames = 0;
    reference_valid = 0;
    next_set = 0;
    last_good_set = 0;
    estimation_active = 0;
    holdoff = 0;
    holdoff_end_cycle = cycle;
    waited = 0;
    record_position = 0;
    frame_count_model = 0;
    estimate_count_model = 0;
    line_error_model = 0;
    failed_tile_model = 0;
    wait_model = 0;
    vec_pending = 0;
  endtask

  task automatic line_error_event();
    line_error_model++;
    line_error_cycles[line_error_events % LOG_DEPTH] = cycle;
    line_error_events++;
  endtask

  task automatic good_frame_end();
    frame_count_model++;
    last_frame_end_cycle = cycle;
    if (reference_valid && control_enable) begin
      estimation_active = 1;
      holdoff = 1;
      waited = 0;
      estimation_parity = good_frames[0];
      estimation_start_cycle = cycle;
      previous_record_cycle = cycle;
      record_position = 0;
      estimations_started++;
      tready_reported = 0;
    end
    good_frames++;
    reference_valid = 1;
    last_good_set = next_set;
    next_set = !next_set;
  endtask

  task automatic parse_beat(input logic user, input logic last);
    if (user) begin
      if (frame_open)
        line_error_event();
      frame_open = 1;
      frame_line = 0;
      frame_beat = 0;
    end
    if (frame_open) begin
      if (last != (frame_beat == line_length(frame_line) - 1)) begin
        line_error_event();
        frame_open = 0;
      end else if (last) begin
        frame_beat = 0;
        frame_line++;
        if (frame_line == FRAME_LINES) begin
          frame_open = 0;
          good_frame_end();
        end
      end else begin
        frame_beat++;
      end
    end
  endtask

  task automatic check_pan(input int tile, input logic [11:0] x, input logic [11:0] y);
    int level;
    int want_x;
    int want_y;
    level = level_of(tile);
    want_x = 96 >>> level;
    want_y = -64 >>> level;
    for (int i = 0; i < 2; i++) begin
      int deviation;
      deviation = (i == 0 ? signed12(x) - want_x : signed12(y) - want_y);
      deviation = deviation < 0 ? -deviation : deviation;
      if (deviation > pan_deviation)
        pan_deviation = deviation;
    end
    if (signed12(x) - want_x > PAN_TOLERANCE || want_x - signed12(x) > PAN_TOLERANCE ||
        signed12(y) - want_y > PAN_TOLERANCE || want_y - signed12(y) > PAN_TOLERANCE)
      fail($sformatf("tile %0d (level %0d): vector (%0d, %0d) is not the true shift (%0d, %0d) within %0d/16 pixel",
                     tile, level, signed12(x), signed12(y), want_x, want_y, PAN_TOLERANCE));
  endtask

  task automatic take_record();
    longint interval;
    logic [31:0] expected;
    int parent;
    logic [11:0] inherited_x;
    logic [11:0] inherited_y;
    records_seen++;
    if (!estimation_active) begin
      fail($sformatf("record %08h sent outside an estimation", vec_tdata));
      return;
    end
    interval = cycle - previous_record_cycle;
    previous_record_cycle = cycle;
    if (interval > longest_tile)
      longest_tile = interval;
    if (record_position == 1 && interval > longest_second)
      longest_second = interval;
    if (record_position == 2 && interval > steady_tile)
      steady_tile = interval;
    if (record_next < expected_total) begin
      expected = expected_records[record_next];
      if (vec_tdata !== expected)
        fail($sformatf("record %0d (tile %0d of estimation %0d): expected %08h, got %08h", record_next, record_position,
                       estimations_started, expected, vec_tdata));
    end else begin
      fail($sformatf("record %08h beyond the %0d expected", vec_tdata, expected_total));
    end
    record_next++;
    if (vec_tlast !== (record_position == TILES - 1))
      fail($sformatf("vec_tlast is %0d on tile %0d", vec_tlast, record_position));
    if (int'(vec_tdata[29:24]) != record_position)
      fail($sformatf("tile index %0d in position %0d", vec_tdata[29:24], record_position));
    if (vec_tdata[31] != estimation_parity)
      fail($sformatf("frame parity %0d on tile %0d, the estimation has %0d", vec_tdata[31], record_position, estimation_parity));
    vector_x[record_position] = vec_tdata[11:0];
    vector_y[record_position] = vec_tdata[23:12];
    if (vec_tdata[30]) begin
      failed_tile_model++;
      failed_in_run++;
      parent = parent_of(record_position);
      inherited_x = record_position == 0 ? 12'h000 : saturate12(2 * signed12(vector_x[parent]));
      inherited_y = record_position == 0 ? 12'h000 : saturate12(2 * signed12(vector_y[parent]));
      if (vec_tdata[11:0] != inherited_x || vec_tdata[23:12] != inherited_y)
        fail($sformatf("failed tile %0d has (%0d, %0d), twice its parent's vector is (%0d, %0d)", record_position,
                       signed12(vec_tdata[11:0]), signed12(vec_tdata[23:12]), signed12(inherited_x), signed12(inherited_y)));
    end
    if (pan_check)
      check_pan(record_position, vec_tdata[11:0], vec_tdata[23:12]);
    record_position++;
    if (record_position == TILES) begin
      estimation_active = 0;
      holdoff = 0;
      holdoff_end_cycle = cycle;
      estimate_count_model++;
      estimations_done++;
      if (waited)
        wait_model++;
      if (cycle - estimation_start_cycle > longest_frame)
        longest_frame = cycle - estimation_start_cycle;
    end
  endtask

  // edges named as in the reset sequence
  function automatic string clk_edge_name();
    if (clk_reset_edges > 0)
      return $sformatf("edge A%0d", clk_reset_edges - 1);
    return $sformatf("edge B%0d", clk_release_edges - 1);
  endfunction

  function automatic string axil_edge_name();
    if (axil_reset_edges > 0)
      return $sformatf("edge A%0d", axil_reset_edges - 1);
    return $sformatf("edge B%0d", axil_release_edges - 1);
  endfunction

  // clk monitor, sampling at the rising edge
  always @(posedge clk) begin
    logic beat;
    logic record;
    cycle = cycle + 1;
    if (!reset_n) begin
      if (clk_reset_edges == 0)
        clk_reported = 0;
      clk_reset_edges++;
      clk_release_edges = 0;
    end else begin
      if (clk_reset_edges > 0)
        clk_reset_length = clk_reset_edges;
      clk_reset_edges = 0;
      clk_release_edges++;
    end
    clk_blocked = clk_reset_edges >= 4 || (clk_reset_edges == 0 && clk_reset_length >= 3 && clk_release_edges <= 4);
    clk_near_reset = clk_reset_edges > 0 || clk_release_edges <= 5;
    if (clk_reset_edges == 4)
      abandon_clk_state();

    if (checking) begin
      beat = pyr_tvalid && pyr_tready;
      record = vec_tvalid && vec_tready;
      if (clk_blocked && pyr_tready && !clk_reported[0]) begin
        fail({"pyr_tready high in the clk reset at ", clk_edge_name()});
        clk_reported[0] = 1;
      end
      if (clk_blocked && vec_tvalid && !clk_reported[1]) begin
        fail({"vec_tvalid high in the clk reset at ", clk_edge_name()});
        clk_reported[1] = 1;
      end

      // one beat may still follow the frame's last beat
      if (holdoff && cycle > estimation_start_cycle && pyr_tvalid)
        waited = 1;
      if (beat) begin
        beats_accepted++;
        last_progress_cycle = cycle;
        if (holdoff && cycle > estimation_start_cycle + 1)
          fail($sformatf("beat accepted during hold-off, %0d cycles after the frame's last beat, %0d records sent",
                         cycle - estimation_start_cycle, record_position));
        parse_beat(pyr_tuser, pyr_tlast);
      end
      if (holdoff && cycle > estimation_start_cycle + 1 && pyr_tready && !tready_reported) begin
        fail($sformatf("pyr_tready high during hold-off, %0d cycles after the frame's last beat", cycle - estimation_start_cycle));
        tready_reported = 1;
      end
      if (!holdoff && !clk_blocked && cycle > holdoff_end_cycle + FOLLOW_CYCLES && !pyr_tready && !tready_reported) begin
        fail({"pyr_tready low outside hold-off and reset at ", clk_edge_name()});
        tready_reported = 1;
      end

      if (vec_pending && !clk_near_reset) begin
        if (!vec_tvalid)
          fail("vec_tvalid fell before vec_tready");
        else if (vec_tdata != vec_pending_data || vec_tlast != vec_pending_last)
          fail("record changed before vec_tready");
      end
      vec_pending = vec_tvalid && !vec_tready;
      vec_pending_data = vec_tdata;
      vec_pending_last = vec_tlast;
      if (record) begin
        last_progress_cycle = cycle;
        take_record();
      end

      if (axil_progress) begin
        last_progress_cycle = cycle;
        axil_progress = 0;
      end
      if (cycle - last_progress_cycle > 100000) begin
        fail("watchdog: no beat, record or AXI4-Lite transfer for 100000 cycles");
        finish_run();
      end
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // axil monitor, sampling at the rising edge
  always @(posedge axil_clk) begin
    logic aw;
    logic w;
    logic b;
    logic ar;
    logic r;
    axil_cycle_count++;
    if (!south_axil_reset_n) begin
      if (axil_reset_edges == 0) begin
        axil_resets++;
        axil_reported = 0;
      end
      axil_reset_edges++;
      axil_release_edges = 0;
    end else begin
      if (axil_reset_edges > 0)
        axil_reset_length = axil_reset_edges;
      axil_reset_edges = 0;
      axil_release_edges++;
    end
    axil_blocked = axil_reset_edges >= 4 || (axil_reset_edges == 0 && axil_reset_length >= 3 && axil_release_edges <= 4);
    axil_near_reset = axil_reset_edges > 0 || axil_release_edges <= 5;
    axil_quiet = axil_reset_edges == 0 && axil_release_edges > 8;
    if (axil_reset_edges == 4) begin
      frame_sync_model = 0;
      control_enable = 1;
      b_pending = 0;
      r_pending = 0;
      held_aw = 0;
      held_w = 0;
      held_ar = 0;
    end

    if (checking) begin
      aw = south_axil_awvalid && south_axil_awready;
      w = south_axil_wvalid && south_axil_wready;
      b = south_axil_bvalid && south_axil_bready;
      ar = south_axil_arvalid && south_axil_arready;
      r = south_axil_rvalid && south_axil_rready;
      if (axil_blocked && (south_axil_awready || south_axil_wready || south_axil_arready || south_axil_bvalid || south_axil_rvalid) &&
          !axil_reported[0]) begin
        axil_reported[0] = 1;
        fail($sformatf("south awready %0d wready %0d arready %0d bvalid %0d rvalid %0d in the axil reset at %s", south_axil_awready,
                       south_axil_wready, south_axil_arready, south_axil_bvalid, south_axil_rvalid, axil_edge_name()));
      end
      if (axil_blocked && (north_axil_awvalid || north_axil_wvalid || north_axil_arvalid || north_axil_bready || north_axil_rready) &&
          !axil_reported[1]) begin
        axil_reported[1] = 1;
        fail($sformatf("north awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d in the axil reset at %s", north_axil_awvalid,
                       north_axil_wvalid, north_axil_arvalid, north_axil_bready, north_axil_rready, axil_edge_name()));
      end
      if (b && !(held_aw && held_w))
        fail("write response without a write");
      if (r && !held_ar)
        fail("read response without a read");

      // the slice holds one write and one read
      if (!axil_near_reset && (south_axil_awready == held_aw || south_axil_wready == held_w || south_axil_arready == held_ar))
        fail($sformatf("awready %0d wready %0d arready %0d while the slice holds AW %0d W %0d AR %0d", south_axil_awready,
                       south_axil_wready, south_axil_arready, held_aw, held_w, held_ar));
      if (aw)
        held_aw = 1;
      if (w)
        held_w = 1;
      if (ar)
        held_ar = 1;
      if (b) begin
        held_aw = 0;
        held_w = 0;
      end
      if (r)
        held_ar = 0;
      if (b_pending && !axil_near_reset && (!south_axil_bvalid || south_axil_bresp != b_pending_response))
        fail("bvalid or bresp changed before bready");
      if (r_pending && !axil_near_reset && (!south_axil_rvalid || south_axil_rdata != r_pending_data || south_axil_rresp != r_pending_response))
        fail("rvalid, rdata or rresp changed before rready");
      b_pending = south_axil_bvalid && !south_axil_bready;
      b_pending_response = south_axil_bresp;
      r_pending = south_axil_rvalid && !south_axil_rready;
      r_pending_data = south_axil_rdata;
      r_pending_response = south_axil_rresp;

      if (aw)
        south_aw_count++;
      if (w) begin
        south_w_count++;
        south_w_edge = axil_cycle_count;
      end
      if (b) begin
        write_response_log[south_b_count % LOG_DEPTH] = south_axil_bresp;
        south_b_count++;
        south_b_edge = axil_cycle_count;
        last_bresp = south_axil_bresp;
      end
      if (ar) begin
        south_ar_count++;
        south_ar_edge = axil_cycle_count;
      end
      if (r) begin
        read_data_log[south_r_count % LOG_DEPTH] = south_axil_rdata;
        read_response_log[south_r_count % LOG_DEPTH] = south_axil_rresp;
        south_r_count++;
        last_rdata = south_axil_rdata;
        last_rresp = south_axil_rresp;
      end
      if (aw || w || b || ar || r)
        axil_progress = 1;

      // column signals in a reset after the first one
      if (axil_resets > 1 && !axil_reported[2] &&
          north_axil_reset_n != !(axil_reset_edges >= 5 || (axil_reset_edges == 0 && axil_reset_length >= 3 && axil_release_edges <= 4))) begin
        axil_reported[2] = 1;
        fail({"north_axil_reset_n ", north_axil_reset_n ? "high" : "low", " at ", axil_edge_name()});
      end
      if (axil_quiet && !north_axil_reset_n)
        fail("north_axil_reset_n low with no south_axil_reset_n");
      if (!axil_near_reset && north_frame_sync != previous_frame_sync)
        fail($sformatf("north_frame_sync %0d, south_frame_sync one cycle earlier %0d", north_frame_sync, previous_frame_sync));
      if (!axil_near_reset && south_frame_sync && !previous_frame_sync) begin
        frame_sync_model++;
        frame_sync_edges[frame_sync_events % LOG_DEPTH] = axil_cycle_count;
        frame_sync_events++;
      end
      if (strap_stable_edges >= 4 && north_strap != previous_strap + 2'd1)
        fail($sformatf("north_strap %0d with south_strap %0d", north_strap, previous_strap));
    end
    if (south_strap == previous_strap)
      strap_stable_edges++;
    else
      strap_stable_edges = 0;
    previous_frame_sync = south_frame_sync;
    previous_strap = south_strap;
  end

  // inputs change at the falling edge of clk
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axil_cycle();
    @(posedge axil_clk);
    @(negedge clk);
  endtask

  task automatic axil_cycles(input int count);
    repeat (count) axil_cycle();
  endtask

  task automatic frame_sync_pulse();
    south_frame_sync = 1;
    axil_cycles(2);
    south_frame_sync = 0;
    axil_cycles(2);
  endtask

  function automatic logic [11:0] local_address(input logic [9:0] offset);
    return {south_strap, offset};
  endfunction

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int aw_goal;
    int w_goal;
    int b_goal;
    int shown;
    int waited_cycles;
    aw_goal = south_aw_count + 1;
    w_goal = south_w_count + 1;
    b_goal = south_b_count + 1;
    response = 2'b11;
    south_axil_awaddr = address;
    south_axil_awvalid = 1;
    south_axil_wdata = data;
    south_axil_wstrb = strobe;
    south_axil_wvalid = 1;
    south_axil_bready = ready_delay == 0;
    shown = 0;
    waited_cycles = 0;
    while (south_b_count < b_goal) begin
      axil_cycle();
      if (axil_abort)
        return;
      if (south_aw_count >= aw_goal)
        south_axil_awvalid = 0;
      if (south_w_count >= w_goal)
        south_axil_wvalid = 0;
      if (south_axil_bvalid)
        shown++;
      if (shown >= ready_delay)
        south_axil_bready = 1;
      waited_cycles++;
      if (waited_cycles == 400) begin
        fail($sformatf("write to %03h got no response in 400 cycles", address));
        south_axil_awvalid = 0;
        south_axil_wvalid = 0;
        return;
      end
    end
    south_axil_awvalid = 0;
    south_axil_wvalid = 0;
    south_axil_bready = 0;
    response = last_bresp;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ar_goal;
    int r_goal;
    int shown;
    int waited_cycles;
    ar_goal = south_ar_count + 1;
    r_goal = south_r_count + 1;
    data = 0;
    response = 2'b11;
    south_axil_araddr = address;
    south_axil_arvalid = 1;
    south_axil_rready = ready_delay == 0;
    shown = 0;
    waited_cycles = 0;
    while (south_r_count < r_goal) begin
      axil_cycle();
      if (axil_abort)
        return;
      if (south_ar_count >= ar_goal)
        south_axil_arvalid = 0;
      if (south_axil_rvalid)
        shown++;
      if (shown >= ready_delay)
        south_axil_rready = 1;
      waited_cycles++;
      if (waited_cycles == 400) begin
        fail($sformatf("read of %03h got no response in 400 cycles", address));
        south_axil_arvalid = 0;
        return;
      end
    end
    south_axil_arvalid = 0;
    south_axil_rready = 0;
    data = last_rdata;
    response = last_rresp;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] want_response);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response != want_response)
      fail($sformatf("write of %08h to %03h (strobe %b): response %0d, expected %0d", data, address, strobe, response, want_response));
    if (address[11:10] == south_strap && address[9:0] == CONTROL_OFFSET && strobe[0] && response == OKAY)
      control_enable = data[0];
    if (address[11:10] == south_strap && address[9:2] == COUNTER_CLEAR_OFFSET[9:2] && strobe[0] && data[1] && response == OKAY)
      frame_sync_model = 0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input logic [1:0] want_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != want_response || (data & mask) != (want & mask))
      fail($sformatf("%s read at %03h: %08h response %0d, expected %08h (mask %08h) response %0d", what, address, data,
                     response, want, mask, want_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read at %03h: response %0d", address, response));
  endtask

  // registers against the model, once quiet
  task automatic check_registers();
    logic [31:0] status;
    clk_cycles(FOLLOW_CYCLES);
    read_check(local_address(FRAME_COUNT_OFFSET), frame_count_model & 32'hFFFF, 32'hFFFFFFFF, OKAY, "FRAME_COUNT");
    read_check(local_address(ESTIMATE_COUNT_OFFSET), estimate_count_model & 32'hFFFF, 32'hFFFFFFFF, OKAY, "ESTIMATE_COUNT");
    read_check(local_address(LINE_ERROR_COUNT_OFFSET), line_error_model & 32'hFFFF, 32'hFFFFFFFF, OKAY, "LINE_ERROR_COUNT");
    read_check(local_address(FAILED_TILE_COUNT_OFFSET), failed_tile_model & 32'hFFFF, 32'hFFFFFFFF, OKAY, "FAILED_TILE_COUNT");
    read_check(local_address(WAIT_COUNT_OFFSET), wait_model & 32'hFFFF, 32'hFFFFFFFF, OKAY, "WAIT_COUNT");
    status = {26'b0, south_strap, holdoff, last_good_set, reference_valid, estimation_active};
    read_check(local_address(STATUS_OFFSET), status, 32'hFFFFFFFF, OKAY, "STATUS");
  endtask

  // pyramid stream
  task automatic stream_beats(input int first, input int count);
    int start;
    int index;
    stream_running = 1;
    start = beats_accepted;
    while (beats_accepted < start + count) begin
      if (stream_stop)
        break;
      index = first + beats_accepted - start;
      pyr_tdata = beat_memory[index][63:0];
      pyr_tuser = beat_memory[index][65];
      pyr_tlast = beat_memory[index][64];
      pyr_tvalid = 1;
      @(negedge clk);
    end
    pyr_tvalid = 0;
    pyr_tuser = random_bit();
    pyr_tlast = random_bit();
    pyr_tdata = {pyr_tdata[31:0], pyr_tdata[63:32] ^ 32'h9E3779B9};
    stream_running = 0;
  endtask

  task automatic synthetic_beat(input int slot, input logic user, input logic last);
    beat_memory[SYNTHETIC_BASE + slot] = {2'b00, user, last, 32'h3C000000 | slot, 32'h96000000 | slot};
  endtask

  task automatic repeat_beat(input logic user, input logic last, input int count);
    int start;
    start = beats_accepted;
    pyr_tdata = 64'h0123456789ABCDEF;
    pyr_tuser = user;
    pyr_tlast = last;
    pyr_tvalid = 1;
    while (beats_accepted < start + count)
      @(negedge clk);
    pyr_tvalid = 0;
  endtask

  task automatic send_beat(input logic user, input logic last);
    synthetic_beat(1023, user, last);
    stream_beats(SYNTHETIC_BASE + 1023, 1);
  endtask

  task automatic wait_phase(input logic aligned);
    while (((cycle + 1) % 2 == 1) != aligned)
      @(negedge clk);
  endtask

  task automatic wait_estimations(input int count);
    wait (estimations_done >= count);
    @(negedge clk);
  endtask

  task automatic wait_records(input int count);
    wait (records_seen >= count);
    @(negedge clk);
  endtask

  task automatic set_watchdog(input int estimations, input int frames);
    watchdog_limit = cycle + 64'd420000 * estimations + 64'd4000 * frames + 64'd40000;
  endtask

  task automatic frame_figures();
    if (longest_tile > TILE_LIMIT)
      fail($sformatf("tile interval %0d cycles over the limit of %0d", longest_tile, TILE_LIMIT));
    if (longest_frame > FRAME_LIMIT)
      fail($sformatf("frame time %0d cycles over the limit of %0d", longest_frame, FRAME_LIMIT));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    set_watchdog(case_good_count - 1, beat_total / FRAME_BEATS + 1);
    stream_beats(0, beat_total);
    wait_estimations(case_good_count - 1);
    if (records_seen != record_total)
      fail($sformatf("%0d records, the case has %0d", records_seen, record_total));
    if (frame_count_model != case_good_count || line_error_model != case_damaged_count)
      fail("the frame model disagrees with the case scan");
  endtask

  task automatic test_workload();
    load_case("workload");
    set_watchdog(case_good_count - 1, beat_total / FRAME_BEATS + 1);
    read_check(local_address(ID_OFFSET), ID_VALUE, 32'hFFFFFFFF, OKAY, "ID");
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    stream_beats(0, beat_total);
    wait_estimations(case_good_count - 1);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (records_seen != record_total)
      fail($sformatf("%0d records, the case has %0d", records_seen, record_total));
    check_registers();
    frame_figures();
  endtask

  task automatic test_pan();
    pan_check = 1;
    run_case("pan");
    $display("FIGURE pan_deviation_sixteenths %0d", pan_deviation);
    check_registers();
    frame_figures();
  endtask

  task automatic test_straddle();
    longint pass_cycles;
    longint drain;
    longint bound;
    run_case("straddle");
    check_registers();

    // tile 0 waits for the child path
    pass_cycles = steady_tile > 6144 ? 6144 : 3072;
    drain = (steady_tile - pass_cycles) / 2;
    bound = pass_cycles + 3 * drain + 21;
    $display("FIGURE second_record_cycles %0d", longest_second);
    $display("FIGURE steady_tile_cycles %0d", steady_tile);
    if (longest_second > bound || longest_second > TILE_LIMIT)
      fail($sformatf("%0d cycles from the first to the second record, over %0d (tile 0 with a drain of %0d) or %0d", longest_second,
                     bound, drain, TILE_LIMIT));
    frame_figures();
  endtask

  task automatic test_flat();
    int last_start;
    int failed_through;
    run_case("flat");
    if (failed_in_run == 0)
      fail("the flat case failed no tile");
    check_registers();
    failed_through = failed_in_run;

    // every tile under the highest threshold
    write_check(local_address(THRESHOLD_OFFSET), 32'h7FFF, 4'hF, OKAY);
    read_check(local_address(THRESHOLD_OFFSET), 32'h7FFF, 32'hFFFF, OKAY, "PEAK_THRESHOLD");
    for (int tile = 0; tile < TILES; tile++)
      expected_records[expected_total + tile] = {good_frames[0], 1'b1, 6'(tile), 24'h000000};
    expected_total += TILES;
    last_start = case_good_first[case_good_count - 1];
    set_watchdog(1, 1);
    stream_beats(last_start, FRAME_BEATS);
    wait_estimations(case_good_count);
    if (failed_in_run - failed_through != TILES)
      fail($sformatf("%0d of %0d tiles failed at threshold 0x7FFF", failed_in_run - failed_through, TILES));
    check_registers();
  endtask

  task automatic test_malformed();
    run_case("malformed");
    check_registers();
    if (case_damaged_count == 0)
      fail("the malformed case damages no frame");
  endtask

  task automatic test_faint();
    load_case("faint");
    load_thresholds("faint", 1);
    write_check(local_address(THRESHOLD_OFFSET), {16'h0000, case_thresholds[0]}, 4'hF, OKAY);
    run_case("faint");
    check_registers();
    frame_figures();
  endtask

  task automatic test_threshold_edge();
    int failed_through [1:2];
    load_case("threshold_edge");
    load_thresholds("threshold_edge", 3);
    write_check(local_address(THRESHOLD_OFFSET), {16'h0000, case_thresholds[0]}, 4'hF, OKAY);
    read_check(local_address(THRESHOLD_OFFSET), {16'h0000, case_thresholds[0]}, 32'hFFFFFFFF, OKAY, "PEAK_THRESHOLD");
    set_watchdog(case_good_count - 1, beat_total / FRAME_BEATS + 1);

    // each estimation takes the next threshold, written while the one before runs
    fork
      stream_beats(0, beat_total);
      for (int run = 1; run < 3; run++) begin
        wait (estimations_started == run);
        clk_cycles(2 * FOLLOW_CYCLES);
        write_check(local_address(THRESHOLD_OFFSET), {16'h0000, case_thresholds[run]}, 4'hF, OKAY);
        wait (estimations_done == run);
        failed_through[run] = failed_in_run;
      end
    join
    wait_estimations(case_good_count - 1);
    if (records_seen != record_total)
      fail($sformatf("%0d records, the case has %0d", records_seen, record_total));
    if (failed_through[2] - failed_through[1] <= failed_through[1])
      fail($sformatf("%0d tiles failed at threshold %0d and %0d at %0d, expected more at the higher one", failed_through[1],
                     case_thresholds[0], failed_through[2] - failed_through[1], case_thresholds[1]));
    check_registers();
  endtask

  task automatic test_backpressure();
    load_case("pan");
    set_watchdog(1, 3);
    fork
      begin
        stream_beats(0, beat_total);
        stream_beats(0, FRAME_BEATS);
      end
      begin
        int start;
        int burst;
        wait (estimations_started == 1);
        @(negedge clk);
        vec_tready = 0;
        clk_cycles(HOLD_CYCLES);

        // the held records leave back to back
        vec_tready = 1;
        start = records_seen;
        burst = 0;
        @(negedge clk);
        while (records_seen == start + burst + 1) begin
          burst++;
          @(negedge clk);
        end
        $display("FIGURE held_records %0d", burst);
        if (burst != HELD_RECORDS)
          fail($sformatf("%0d records came back to back after %0d cycles of backpressure, expected %0d", burst, HOLD_CYCLES,
                         HELD_RECORDS));
        while (record_position < TILES - 1 && estimation_active) begin
          vec_tready = random_bit();
          @(negedge clk);
        end
        vec_tready = 0;
        while (!vec_tvalid)
          @(negedge clk);
        clk_cycles(3000);
        if (pyr_tready)
          fail("pyr_tready high while the last record waits");
        vec_tready = 1;
      end
      begin
        wait (estimations_started == 1);
        clk_cycles(2000);
        read_check(local_address(STATUS_OFFSET), 32'h9 | (reference_valid << 1), 32'hB, OKAY, "STATUS busy and hold-off");
        write_check(local_address(CONTROL_OFFSET), 32'h0, 4'hF, OKAY);
        write_check(local_address(THRESHOLD_OFFSET), 32'h7FFF, 4'hF, OKAY);
      end
    join
    wait_estimations(1);
    clk_cycles(200);
    if (frame_count_model != 3)
      fail($sformatf("%0d good frames, expected 3", frame_count_model));
    if (wait_model != 1)
      fail("the bench saw no frame wait on hold-off");
    check_registers();
  endtask

  task automatic check_line_errors(input int count, input string what);
    clk_cycles(FOLLOW_CYCLES + 1);
    read_check(local_address(LINE_ERROR_COUNT_OFFSET), count, 32'hFFFFFFFF, OKAY, {"LINE_ERROR_COUNT after ", what});
    read_check(local_address(FRAME_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, {"FRAME_COUNT after ", what});
    read_check(local_address(STATUS_OFFSET), 32'h0, 32'hF, OKAY, {"STATUS after ", what});
  endtask

  // one beat that damages two frames
  task automatic test_double_damage();
    int lengths [5];
    int count;
    int events_before;
    int counted;
    longint event_cycle;
    longint write_cycle;
    longint response_cycle;
    logic [31:0] value;
    logic [1:0] response;
    load_case("pan");
    if (case_good_first[0] != 0)
      fail("bench: the pan case does not start with a good frame");
    lengths = '{5, 1, 16, 1000, FRAME_BEATS - 1};
    count = 0;

    // frames cut short at once by a first beat with tuser and tlast
    foreach (lengths[i]) begin
      stream_beats(0, lengths[i]);
      send_beat(1'b1, 1'b1);
      count += 2;
      check_line_errors(count, $sformatf("a first beat with tuser and tlast after beat %0d of a frame", lengths[i] - 1));
    end

    // a frame stopped after 150 lines, then a gap
    stream_beats(0, 2048 + 22 * 8);
    clk_cycles(300);
    send_beat(1'b1, 1'b1);
    count += 2;
    check_line_errors(count, "a frame stopped after 150 lines and a first beat with tuser and tlast");

    // the damaged frame is counted once, whatever follows it
    stream_beats(0, 300);
    send_beat(1'b1, 1'b1);
    stream_beats(1, 40);
    count += 2;
    check_line_errors(count, "a first beat with tuser and tlast and 40 beats without tuser");
    send_beat(1'b1, 1'b1);
    count += 1;
    check_line_errors(count, "a second first beat with tuser and tlast");
    if (line_error_model != count)
      fail($sformatf("bench: the frame model counts %0d damaged frames, expected %0d", line_error_model, count));
    check_registers();

    // such a beat swept across a clear counts both frames or neither
    counted = 0;
    for (int offset = 0; offset < 40; offset++) begin
      send_beat(1'b1, 1'b0);
      clk_cycles(FOLLOW_CYCLES);
      events_before = line_error_events;
      fork
        axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, response);
        begin
          clk_cycles(offset);
          send_beat(1'b1, 1'b1);
        end
      join
      clk_cycles(40);
      read_value(local_address(LINE_ERROR_COUNT_OFFSET), value);
      event_cycle = line_error_cycles[events_before % LOG_DEPTH];
      write_cycle = 2 * south_w_edge - 1;
      response_cycle = 2 * south_b_edge - 1;
      if (line_error_events != events_before + 2)
        fail("bench: the sweep beat did not damage two frames");
      if (value != 0 && value != 2)
        fail($sformatf("LINE_ERROR_COUNT %0d after a clear and a beat %0d cycles from its W transfer that damages two frames", value,
                       event_cycle - write_cycle));
      if (event_cycle < write_cycle && value != 0)
        fail($sformatf("a beat %0d cycles before the clear's W transfer counted", write_cycle - event_cycle));
      if (event_cycle >= response_cycle && value != 2)
        fail($sformatf("a beat %0d cycles after the clear's B transfer counted %0d", event_cycle - response_cycle, value));
      if (value == 2)
        counted++;
      abandon_counts();
      line_error_model = int'(value);
    end
    if (counted == 0 || counted == 40)
      fail($sformatf("bench: %0d of 40 beats swept across a clear counted", counted));
    check_registers();
  endtask

  // vec_tready low from the record of one tile on
  task automatic stall_vectors(input int estimation, input int tile, input int length);
    int start;
    int burst;
    busy_low_from = 64'h7FFFFFFFFFFFFFFF;
    wait (estimations_started == estimation);
    @(negedge clk);
    while (!(vec_tvalid && int'(vec_tdata[29:24]) == tile))
      @(negedge clk);
    vec_tready = 0;

    // each later record comes at most one tile time after the one before
    busy_low_from = cycle + (TILES - 1 - tile) * TILE_LIMIT + FOLLOW_CYCLES;
    clk_cycles(length);
    start = records_seen;
    vec_tready = 1;
    burst = 0;
    @(negedge clk);
    while (records_seen == start + burst + 1) begin
      burst++;
      @(negedge clk);
    end
    if (burst != TILES - tile)
      fail($sformatf("%0d records came back to back after a stall from tile %0d, expected %0d", burst, tile, TILES - tile));
  endtask

  // STATUS through one estimation, against the records seen so far
  task automatic watch_status(input int estimation);
    longint start;
    longint issue;
    logic [31:0] status;
    int busy_reads;
    int held_reads;
    int after_reads;
    int early_falls;
    int late_falls;
    int holdoff_misses;
    string early_text;
    string late_text;
    string holdoff_text;
    busy_reads = 0;
    held_reads = 0;
    after_reads = 0;
    early_falls = 0;
    late_falls = 0;
    holdoff_misses = 0;
    wait (estimations_started == estimation);
    @(negedge clk);
    start = estimation_start_cycle;
    while (estimations_started == estimation) begin
      clk_cycles(STATUS_SPACING);
      issue = cycle;
      read_value(local_address(STATUS_OFFSET), status);
      if (estimations_started != estimation || issue <= start + FOLLOW_CYCLES)
        continue;
      if (estimations_done < estimation) begin
        if (!status[3]) begin
          if (holdoff_misses == 0)
            holdoff_text = $sformatf("%08h at cycle %0d with %0d records sent", status, issue, record_position);
          holdoff_misses++;
        end

        // five records held at most, so record 58 is not produced yet
        if (record_position < TILES - HELD_RECORDS) begin
          busy_reads++;
          if (!status[0]) begin
            if (early_falls == 0)
              early_text = $sformatf("%08h at cycle %0d with %0d records sent", status, issue, record_position);
            early_falls++;
          end
        end
        if (issue >= busy_low_from) begin
          held_reads++;
          if (status[0]) begin
            if (late_falls == 0)
              late_text = $sformatf("%08h at cycle %0d with %0d records sent", status, issue, record_position);
            late_falls++;
          end
        end
      end else if (issue > holdoff_end_cycle + FOLLOW_CYCLES) begin
        after_reads++;
        if (status[0] || status[3])
          fail($sformatf("STATUS %08h after the transfer of record 58 of estimation %0d", status, estimation));
        break;
      end
    end
    $display("estimation %0d: %0d STATUS reads with busy, %0d with busy low in hold-off, %0d after", estimation, busy_reads,
             held_reads, after_reads);
    if (holdoff_misses > 0)
      fail($sformatf("estimation %0d: hold-off 0 before the transfer of record 58 in %0d reads, first %s", estimation,
                     holdoff_misses, holdoff_text));
    if (early_falls > 0)
      fail($sformatf("estimation %0d: busy 0 before record 58 can be produced in %0d of %0d reads, first %s", estimation,
                     early_falls, busy_reads, early_text));
    if (late_falls > 0)
      fail($sformatf("estimation %0d: busy 1 while record 58 waits in %0d of %0d reads, first %s", estimation, late_falls,
                     held_reads, late_text));
    if (busy_reads == 0 || held_reads == 0 || after_reads == 0)
      fail("bench: a STATUS case was not read");
  endtask

  task automatic test_busy_stall();
    int first;
    int records_before;
    load_case("workload");
    if (case_good_count != 3)
      fail($sformatf("bench: the workload case has %0d good frames, expected 3", case_good_count));
    write_check(local_address(CONTROL_OFFSET), 32'h1, 4'hF, OKAY);
    write_check(local_address(THRESHOLD_OFFSET), 32'h0800, 4'hF, OKAY);
    set_watchdog(2, 3);
    watchdog_limit += LONG_STALL + SHORT_STALL;
    first = estimations_started;
    records_before = records_seen;

    // the last five records held, then the last one alone
    fork
      stream_beats(0, beat_total);
      begin
        stall_vectors(first + 1, TILES - HELD_RECORDS, LONG_STALL);
        stall_vectors(first + 2, TILES - 1, SHORT_STALL);
      end
      begin
        watch_status(first + 1);
        watch_status(first + 2);
      end
    join
    if (records_seen - records_before != record_total)
      fail($sformatf("%0d records, the case has %0d", records_seen - records_before, record_total));
    check_registers();
  endtask

  task automatic test_reset_clk();
    int accepted;
    longint released;
    logic [31:0] data;
    load_case("pan");
    set_watchdog(2, 4);

    // reset during estimation, a record waiting
    stream_beats(0, beat_total);
    wait_records(2);
    vec_tready = 0;
    while (!vec_tvalid)
      @(negedge clk);
    reset_n = 0;
    clk_cycles(3);
    vec_tready = 1;
    read_value(local_address(FRAME_COUNT_OFFSET), data);
    if (data != 2 && data != 0)
      fail($sformatf("FRAME_COUNT read %0d across the clk reset, before it 2", data));
    clk_cycles(40);
    reset_n = 1;
    clk_cycles(16);
    check_registers();
    if (u_north.write_count + u_north.read_count != 0)
      fail("north traffic without a request");

    // reset during frame input, AXI4-Lite working meanwhile
    record_next = 0;
    stream_beats(0, 1200);
    fork
      stream_beats(1200, FRAME_BEATS - 1200);
    join_none
    reset_n = 0;
    clk_cycles(4);
    read_check(local_address(ID_OFFSET), ID_VALUE, 32'hFFFFFFFF, OKAY, "ID in clk reset");
    write_check(local_address(THRESHOLD_OFFSET), 32'h1234, 4'hF, OKAY);
    read_check(local_address(THRESHOLD_OFFSET), 32'h1234, 32'hFFFF, OKAY, "PEAK_THRESHOLD in clk reset");
    read_check(local_address(CONTROL_OFFSET), 32'h1, 32'h1, OKAY, "CONTROL in clk reset");
    read_check(local_address(STATUS_OFFSET), 32'h0, 32'h0, OKAY, "STATUS in clk reset");
    read_check(local_address(FRAME_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_COUNT in clk reset");
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, OKAY);
    clk_cycles(100);
    stream_stop = 1;
    wait (!stream_running);
    @(negedge clk);
    stream_stop = 0;
    accepted = beats_accepted;

    // a beat offered in the first cycle after reset
    reset_n = 1;
    released = cycle;
    fork
      stream_beats(0, beat_total);
    join_none
    wait (beats_accepted > accepted);
    $display("FIGURE reset_clk_first_beat_cycles %0d", cycle - released);
    if (cycle - released != FIRST_TRANSFER_EDGE)
      fail($sformatf("first beat after the clk reset accepted at edge B%0d, not B4", cycle - released - 1));
    @(negedge clk);
    read_check(local_address(THRESHOLD_OFFSET), 32'h1234, 32'hFFFF, OKAY, "PEAK_THRESHOLD after clk reset");
    write_check(local_address(THRESHOLD_OFFSET), 32'h0800, 4'hF, OKAY);
    wait_estimations(1);
    check_registers();
  endtask

  task automatic traffic();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] north_address;
    north_address = {south_strap + 2'd1, 10'h008};
    while (!axil_abort) begin
      axil_write(local_address(THRESHOLD_OFFSET), 32'h0800, 4'hF, response);
      if (axil_abort)
        break;
      axil_read(north_address, data, response);
      if (axil_abort)
        break;
      axil_read(local_address(ID_OFFSET), data, response);
      if (axil_abort)
        break;
      axil_write(north_address, 32'h13572468, 4'hF, response);
    end
  endtask

  task automatic test_reset_axil();
    int edges;
    int ar_before;
    int released;
    logic [31:0] data;
    logic [1:0] response;
    load_case("pan");
    set_watchdog(1, 2);
    stream_beats(0, beat_total);
    wait (estimations_started == 1);
    @(negedge clk);
    repeat (2) begin
      south_frame_sync = 1;
      axil_cycles(2);
      south_frame_sync = 0;
      axil_cycles(2);
    end
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), frame_sync_model, 32'hFFFF, OKAY, "FRAME_SYNC_COUNT");
    wait_records(1);

    // reset in mid-traffic, every request held
    neighbour_stall = 1;
    fork
      traffic();
    join_none
    axil_cycles(37);
    south_axil_reset_n = 0;
    axil_abort = 1;
    neighbour_checking = 0;
    south_axil_awaddr = local_address(THRESHOLD_OFFSET);
    south_axil_wdata = 32'h1111;
    south_axil_wstrb = 4'hF;
    south_axil_araddr = local_address(ID_OFFSET);
    south_axil_awvalid = 1;
    south_axil_wvalid = 1;
    south_axil_arvalid = 1;
    south_axil_bready = 1;
    south_axil_rready = 1;
    edges = 0;
    while (north_axil_reset_n && edges < 12) begin
      axil_cycle();
      edges++;
    end
    $display("FIGURE north_reset_cycles %0d", edges);
    if (north_axil_reset_n)
      fail("north_axil_reset_n stays high with south_axil_reset_n low");
    axil_cycles(30);
    south_axil_awvalid = 0;
    south_axil_wvalid = 0;
    south_axil_arvalid = 0;
    south_axil_bready = 0;
    south_axil_rready = 0;
    axil_cycles(2);
    axil_abort = 0;
    if (north_axil_reset_n)
      fail("north_axil_reset_n rose before south_axil_reset_n");

    // an access in the first cycle after reset
    ar_before = south_ar_count;
    released = axil_cycle_count;
    south_axil_reset_n = 1;
    read_check(local_address(ID_OFFSET), ID_VALUE, 32'hFFFFFFFF, OKAY, "ID in the first cycle after axil reset");
    $display("FIGURE reset_axil_first_access_cycles %0d", south_ar_edge - released);
    if (south_ar_edge - released != FIRST_TRANSFER_EDGE)
      fail($sformatf("first read after the axil reset accepted at edge B%0d, not B4", south_ar_edge - released - 1));
    edges = 0;
    while (!north_axil_reset_n && edges < 12) begin
      axil_cycle();
      edges++;
    end
    if (!north_axil_reset_n)
      fail("north_axil_reset_n stays low after south_axil_reset_n rose");
    axil_cycles(4);
    neighbour_checking = 1;
    neighbour_stall = 0;
    read_check(local_address(THRESHOLD_OFFSET), 32'h0800, 32'hFFFFFFFF, OKAY, "PEAK_THRESHOLD after axil reset");
    read_check(local_address(CONTROL_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "CONTROL after axil reset");
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFF, OKAY, "FRAME_SYNC_COUNT after axil reset");
    read_check(local_address(FRAME_COUNT_OFFSET), frame_count_model, 32'hFFFF, OKAY, "FRAME_COUNT after axil reset");
    read_check(local_address(STATUS_OFFSET), 32'h1, 32'h1, OKAY, "STATUS busy after axil reset");
    read_check({south_strap + 2'd1, 10'h040}, {8'h6E, south_strap + 2'd1, 10'h040, south_strap + 2'd1, 10'h040},
               32'hFFFFFFFF, OKAY, "forwarded after axil reset");
    wait_estimations(1);

    // frame sync clear after axil reset
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT counting after axil reset");
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, OKAY);
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT cleared after axil reset");
    check_registers();
  endtask

  // column bus
  task automatic check_forwarded_read(input logic [11:0] address);
    int count_before;
    count_before = u_north.read_count;
    read_check(address, {8'h6E, address, address}, 32'hFFFFFFFF, address[9:2] == 8'hEE ? SLVERR : OKAY, "forwarded");
    if (u_north.read_count != count_before + 1)
      fail($sformatf("read at %03h reached the north neighbour %0d times", address, u_north.read_count - count_before));
    else if (u_north.read_address[count_before % LOG_DEPTH] != address)
      fail($sformatf("read at %03h forwarded as %03h", address, u_north.read_address[count_before % LOG_DEPTH]));
  endtask

  task automatic check_forwarded_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int count_before;
    count_before = u_north.write_count;
    write_check(address, data, strobe, address[9:2] == 8'hEE ? SLVERR : OKAY);
    if (u_north.write_count != count_before + 1)
      fail($sformatf("write at %03h reached the north neighbour %0d times", address, u_north.write_count - count_before));
    else if (u_north.write_address[count_before % LOG_DEPTH] != address || u_north.write_data[count_before % LOG_DEPTH] != data ||
             u_north.write_strobe[count_before % LOG_DEPTH] != strobe)
      fail($sformatf("write %03h %08h %b forwarded as %03h %08h %b", address, data, strobe, u_north.write_address[count_before % LOG_DEPTH],
                     u_north.write_data[count_before % LOG_DEPTH], u_north.write_strobe[count_before % LOG_DEPTH]));
  endtask

  task automatic check_local_quiet(input int reads, input int writes, input string what);
    if (u_north.read_count != reads || u_north.write_count != writes)
      fail({what, " reached the north neighbour"});
  endtask

  task automatic check_instance(input logic [1:0] instance_number);
    logic [1:0] other;
    int reads;
    int writes;
    south_strap = instance_number;
    axil_cycles(8);
    if (north_strap != instance_number + 2'd1)
      fail($sformatf("north_strap %0d with south_strap %0d", north_strap, instance_number));
    reads = u_north.read_count;
    writes = u_north.write_count;
    read_check(local_address(ID_OFFSET), ID_VALUE, 32'hFFFFFFFF, OKAY, "ID");
    read_check(local_address(STATUS_OFFSET), {26'b0, instance_number, 4'b0}, 32'h30, OKAY, "STATUS instance number");
    check_local_quiet(reads, writes, "a local read");
    for (int step = 1; step < 4; step++) begin
      other = instance_number + 2'(step);
      check_forwarded_read({other, 10'h008});
      check_forwarded_write({other, 10'h00C}, 32'h13579BDF ^ step, 4'b0101);
    end
  endtask

  // overlapping reads and writes, local and forwarded
  task automatic burst_order(input int delay);
    logic [11:0] read_addresses [8];
    logic [11:0] write_addresses [8];
    logic [31:0] write_values [8];
    logic [31:0] want;
    logic [1:0] want_response;
    logic [31:0] threshold_before;
    int read_base;
    int write_base;
    int north_base;
    int forwarded;
    read_addresses = '{12'h408, 12'h000, 12'h808, 12'h008, 12'hFB8, 12'h02C, 12'h404, 12'h004};
    write_addresses = '{12'h40C, 12'h008, 12'h80C, 12'h030, 12'hFB8, 12'h004, 12'hC04, 12'h008};
    for (int i = 0; i < 8; i++)
      write_values[i] = 32'hA0000000 | (delay << 8) | i;
    write_values[1] = 32'h0101;
    write_values[5] = 32'h1;
    write_values[7] = 32'h0200 | delay;
    read_value(12'h008, threshold_before);
    read_base = south_r_count;
    write_base = south_b_count;
    north_base = u_north.write_count;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          int goal;
          goal = south_ar_count + 1;
          south_axil_araddr = read_addresses[i];
          south_axil_arvalid = 1;
          do
            axil_cycle();
          while (south_ar_count < goal);
          south_axil_arvalid = 0;
        end
      end
      begin
        int shown;
        shown = 0;
        while (south_r_count < read_base + 8) begin
          shown = south_axil_rvalid ? shown + 1 : 0;
          south_axil_rready = shown > ready_delay;
          axil_cycle();
        end
        south_axil_rready = 0;
      end
      begin
        for (int i = 0; i < 8; i++) begin
          int aw_goal;
          int w_goal;
          aw_goal = south_aw_count + 1;
          w_goal = south_w_count + 1;
          south_axil_awaddr = write_addresses[i];
          south_axil_wdata = write_values[i];
          south_axil_wstrb = 4'hF;
          south_axil_awvalid = i != 5;
          south_axil_wvalid = i != 3;
          do begin
            axil_cycle();
            if (south_aw_count >= aw_goal)
              south_axil_awvalid = 0;
            else if (i == 5)
              south_axil_awvalid = 1;
            if (south_w_count >= w_goal)
              south_axil_wvalid = 0;
            else if (i == 3)
              south_axil_wvalid = 1;
          end while (south_aw_count < aw_goal || south_w_count < w_goal);
        end
      end
      begin
        int shown;
        shown = 0;
        while (south_b_count < write_base + 8) begin
          shown = south_axil_bvalid ? shown + 1 : 0;
          south_axil_bready = shown > ready_delay;
          axil_cycle();
        end
        south_axil_bready = 0;
      end
    join

    // reads in order
    for (int i = 0; i < 8; i++) begin
      want_response = OKAY;
      if (read_addresses[i][11:10] != south_strap) begin
        want = {8'h6E, read_addresses[i], read_addresses[i]};
        want_response = read_addresses[i][9:2] == 8'hEE ? SLVERR : OKAY;
      end else if (read_addresses[i][9:0] == ID_OFFSET) begin
        want = ID_VALUE;
      end else if (read_addresses[i][9:0] == CONTROL_OFFSET) begin
        want = 32'h1;
      end else if (read_addresses[i][9:0] == THRESHOLD_OFFSET) begin
        want = read_data_log[(read_base + i) % LOG_DEPTH];
        if (want != threshold_before && want != write_values[1] && want != write_values[7])
          fail($sformatf("PEAK_THRESHOLD read %08h in a burst, written were %08h and %08h", want, write_values[1], write_values[7]));
      end else begin
        want = 0;
        want_response = SLVERR;
      end
      if (read_data_log[(read_base + i) % LOG_DEPTH] != want || read_response_log[(read_base + i) % LOG_DEPTH] != want_response)
        fail($sformatf("read %0d of a burst (%03h): %08h response %0d, expected %08h response %0d", i, read_addresses[i],
                       read_data_log[(read_base + i) % LOG_DEPTH], read_response_log[(read_base + i) % LOG_DEPTH], want,
                       want_response));
    end

    // writes in order
    forwarded = 0;
    for (int i = 0; i < 8; i++) begin
      want_response = OKAY;
      if (write_addresses[i][11:10] != south_strap) begin
        want_response = write_addresses[i][9:2] == 8'hEE ? SLVERR : OKAY;
        if (u_north.write_address[(north_base + forwarded) % LOG_DEPTH] != write_addresses[i] ||
            u_north.write_data[(north_base + forwarded) % LOG_DEPTH] != write_values[i])
          fail($sformatf("forwarded write %0d of a burst: the neighbour got %03h %08h, expected %03h %08h", i,
                         u_north.write_address[(north_base + forwarded) % LOG_DEPTH],
                         u_north.write_data[(north_base + forwarded) % LOG_DEPTH], write_addresses[i], write_values[i]));
        forwarded++;
      end else if (write_addresses[i][9:0] != THRESHOLD_OFFSET && write_addresses[i][9:0] != CONTROL_OFFSET) begin
        want_response = SLVERR;
      end
      if (write_response_log[(write_base + i) % LOG_DEPTH] != want_response)
        fail($sformatf("write %0d of a burst (%03h): response %0d, expected %0d", i, write_addresses[i],
                       write_response_log[(write_base + i) % LOG_DEPTH], want_response));
    end
    if (u_north.write_count != north_base + forwarded)
      fail($sformatf("%0d forwarded writes reached the neighbour, expected %0d", u_north.write_count - north_base, forwarded));
    read_check(12'h008, write_values[7], 32'hFFFF, OKAY, "PEAK_THRESHOLD after a burst");
  endtask

  task automatic test_column_bus();
    int reads;
    int writes;
    logic [1:0] response;
    watchdog_limit = 200000;

    // instance 0, local registers
    axil_cycles(8);
    if (north_strap != 2'd1)
      fail($sformatf("north_strap %0d with south_strap 0", north_strap));
    reads = u_north.read_count;
    writes = u_north.write_count;
    read_check(12'h000, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID");
    read_check(12'h004, 32'h1, 32'hFFFFFFFF, OKAY, "CONTROL reset");
    read_check(12'h008, 32'h0800, 32'hFFFFFFFF, OKAY, "PEAK_THRESHOLD reset");
    read_check(12'h024, 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT reset");
    write_check(12'h008, 32'hFFFFFFAB, 4'b0001, OKAY);
    read_check(12'h008, 32'h08AB, 32'hFFFF, OKAY, "PEAK_THRESHOLD byte 0");
    write_check(12'h008, 32'h0000CD00, 4'b0010, OKAY);
    read_check(12'h008, 32'hCDAB, 32'hFFFF, OKAY, "PEAK_THRESHOLD byte 1");
    write_check(12'h008, 32'h12340000, 4'b1100, OKAY);
    read_check(12'h008, 32'hCDAB, 32'hFFFF, OKAY, "PEAK_THRESHOLD upper bytes");
    write_check(12'h004, 32'h0, 4'b0000, OKAY);
    read_check(12'h004, 32'h1, 32'h1, OKAY, "CONTROL with no strobe");
    write_check(12'h004, 32'h0, 4'b0001, OKAY);
    read_check(12'h004, 32'h0, 32'h1, OKAY, "CONTROL cleared");
    write_check(12'h004, 32'h1, 4'b0001, OKAY);
    read_check(12'h004, 32'h1, 32'h1, OKAY, "CONTROL set");
    write_check(12'h000, 32'h0, 4'hF, OKAY);
    read_check(12'h000, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID after a write");
    write_check(12'h00C, 32'hFFFFFFFF, 4'hF, OKAY);
    write_check(12'h010, 32'hFFFFFFFF, 4'hF, OKAY);
    read_check(12'h010, 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_COUNT after a write");
    read_check(12'h028, 32'h0, 32'hFFFFFFFF, OKAY, "COUNTER_CLEAR");

    // address bits 1:0 ignored
    read_check(12'h003, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID at offset 3");
    write_check(12'h00A, 32'h00005A5A, 4'b0011, OKAY);
    read_check(12'h009, 32'h5A5A, 32'hFFFFFFFF, OKAY, "PEAK_THRESHOLD at offset 9");
    write_check(12'h008, 32'h0000CDAB, 4'hF, OKAY);

    // unmapped offsets
    read_check(12'h02C, 32'h0, 32'hFFFFFFFF, SLVERR, "unmapped");
    read_check(12'h02F, 32'h0, 32'hFFFFFFFF, SLVERR, "unmapped");
    read_check(12'h100, 32'h0, 32'hFFFFFFFF, SLVERR, "unmapped");
    read_check(12'h3FC, 32'h0, 32'hFFFFFFFF, SLVERR, "unmapped");
    write_check(12'h030, 32'hFFFFFFFF, 4'hF, SLVERR);
    write_check(12'h3FC, 32'hFFFFFFFF, 4'hF, SLVERR);
    read_check(12'h008, 32'hCDAB, 32'hFFFF, OKAY, "PEAK_THRESHOLD after unmapped writes");
    read_check(12'h004, 32'h1, 32'hFFFFFFFF, OKAY, "CONTROL after unmapped writes");
    check_local_quiet(reads, writes, "a local access");

    // forwarded north, neighbour responses passed back
    check_forwarded_read(12'h408);
    check_forwarded_read(12'h7B8);
    check_forwarded_read(12'hFFC);
    check_forwarded_write(12'h80C, 32'h2468ACE0, 4'b1010);
    check_forwarded_write(12'hBB8, 32'h11112222, 4'b1111);
    check_forwarded_write(12'hC00, 32'h33334444, 4'b0000);

    // response order with stalls and late readies
    neighbour_stall = 1;
    for (int delay = 0; delay < 3; delay++) begin
      ready_delay = delay;
      burst_order(delay);
    end
    ready_delay = 0;
    neighbour_stall = 0;
    if (south_b_count != south_aw_count || south_r_count != south_ar_count)
      fail($sformatf("%0d write responses for %0d writes, %0d read responses for %0d reads", south_b_count, south_aw_count,
                     south_r_count, south_ar_count));

    // frame sync
    read_check(12'h024, frame_sync_model, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT");
    for (int width = 1; width < 4; width++) begin
      south_frame_sync = 1;
      axil_cycles(width);
      south_frame_sync = 0;
      axil_cycles(width);
    end
    axil_cycles(4);
    if (frame_sync_model != 3)
      fail($sformatf("the bench counted %0d frame sync pulses", frame_sync_model));
    read_check(12'h024, frame_sync_model, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT");

    // every instance number
    check_instance(2'd1);
    check_instance(2'd2);
    check_instance(2'd3);
    check_instance(2'd0);
  endtask

  // counters
  task automatic test_counters();
    logic [31:0] value;
    logic [1:0] response;
    int results [96];
    int delta;
    int first_counting;
    int events_before;
    longint write_cycle;
    longint response_cycle;
    longint event_cycle;
    int expected_count;
    int sync_results [96];
    int first_sync_counting;
    int counted_edge;
    logic [31:0] early_value;
    load_case("pan");
    watchdog_limit = 400000;
    write_check(local_address(CONTROL_OFFSET), 32'h0, 4'hF, OKAY);

    // good frames ending on both phases
    stream_beats(0, FRAME_BEATS - 1);
    wait_phase(1);
    stream_beats(FRAME_BEATS - 1, 1);
    if (last_frame_end_cycle % 2 != 1)
      fail("bench: frame end not on an aligned edge");
    stream_beats(0, FRAME_BEATS - 1);
    wait_phase(0);
    stream_beats(FRAME_BEATS - 1, 1);
    if (last_frame_end_cycle % 2 != 0)
      fail("bench: frame end not on a middle edge");
    if (estimations_started != 0)
      fail("bench: an estimation started with enable 0");
    check_registers();

    // line errors in consecutive cycles
    for (int slot = 0; slot < 9; slot++)
      synthetic_beat(slot, 1'b1, 1'b0);
    events_before = line_error_events;
    stream_beats(SYNTHETIC_BASE, 9);
    if (line_error_events - events_before < 8)
      fail("bench: the start-of-frame burst made too few line errors");
    check_registers();

    // a wrong tlast on each phase
    for (int phase = 0; phase < 2; phase++) begin
      send_beat(1'b1, 1'b0);
      wait_phase(phase[0]);
      send_beat(1'b0, 1'b1);
    end
    check_registers();

    // clear acts once, counting resumes
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, OKAY);
    abandon_counts();
    check_registers();
    for (int i = 0; i < 3; i++) begin
      send_beat(1'b0, 1'b1);
      send_beat(1'b1, 1'b0);
      clk_cycles(20);
    end
    check_registers();
    clk_cycles(500);
    check_registers();
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'hFFFFFFFE, 4'hF, OKAY);
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'hFFFFFFFF, 4'b1110, OKAY);
    write_check(local_address(THRESHOLD_OFFSET), 32'h0800, 4'hF, OKAY);
    check_registers();

    // the clear leaves FRAME_SYNC_COUNT alone
    south_frame_sync = 1;
    axil_cycles(2);
    south_frame_sync = 0;
    axil_cycles(2);
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT");
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, OKAY);
    abandon_counts();
    check_registers();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after a clear");
    stream_beats(0, FRAME_BEATS);
    check_registers();

    // a first beat with tuser and tlast
    send_beat(1'b1, 1'b1);
    check_registers();

    // bit 1 alone
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT before its clear");
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, OKAY);
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT right after its clear");
    check_registers();
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT one rising edge after its clear");
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT two rising edges after its clear");

    // writes that clear nothing
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h3, 4'b1110, OKAY);
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'hFFFFFFFC, 4'hF, OKAY);
    write_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'hFFFFFFFF, 4'hF, OKAY);
    write_check(local_address(CONTROL_OFFSET), 32'h2, 4'hF, OKAY);
    read_check(local_address(CONTROL_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "CONTROL with bit 1 written");
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after writes that clear nothing");
    check_registers();

    // bits 0 and 1 in one write
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h3, 4'hF, OKAY);
    abandon_counts();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after a clear of both");
    check_registers();
    send_beat(1'b1, 1'b1);
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT counting after a clear of both");
    check_registers();

    // clears written in a clk reset
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT before a clk reset");
    reset_n = 0;
    clk_cycles(8);
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, OKAY);
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h2, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after bit 0 alone in clk reset");
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, OKAY);
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after its clear in clk reset");
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h1, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT counting in clk reset");
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h3, 4'hF, OKAY);
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), 32'h0, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after both clears in clk reset");

    // events from B4, none cleared
    for (int slot = 0; slot < 16; slot++)
      synthetic_beat(slot, 1'b1, 1'b0);
    synthetic_beat(16, 1'b0, 1'b1);
    reset_n = 1;
    stream_beats(SYNTHETIC_BASE, 17);
    if (line_error_model != 16)
      fail($sformatf("bench: %0d line errors after the clk reset", line_error_model));
    check_registers();

    // wrap from 0xFFFF
    write_check(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'b0001, OKAY);
    abandon_counts();
    repeat_beat(1'b1, 1'b0, 65536);
    if (line_error_model != 65535)
      fail($sformatf("bench: %0d line errors in the wrap burst", line_error_model));
    check_registers();
    send_beat(1'b1, 1'b0);
    check_registers();

    // one event swept across the clear
    for (int i = 0; i < 96; i++)
      results[i] = -1;
    for (int offset = 0; offset < 40; offset++) begin
      send_beat(1'b0, 1'b1);
      send_beat(1'b1, 1'b0);
      clk_cycles(8);
      events_before = line_error_events;
      fork
        axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, response);
        begin
          clk_cycles(offset);
          send_beat(1'b1, 1'b0);
        end
      join
      clk_cycles(40);
      read_value(local_address(LINE_ERROR_COUNT_OFFSET), value);
      event_cycle = line_error_cycles[events_before % LOG_DEPTH];
      write_cycle = 2 * south_w_edge - 1;
      response_cycle = 2 * south_b_edge - 1;
      delta = int'(event_cycle - write_cycle) + 16;
      if (line_error_events != events_before + 1)
        fail("bench: the sweep beat made no line error");
      if (value > 1)
        fail($sformatf("LINE_ERROR_COUNT %0d after a clear and one event", value));
      if (event_cycle < write_cycle && value != 0)
        fail($sformatf("an event %0d cycles before the clear's W transfer counted", write_cycle - event_cycle));
      if (event_cycle >= response_cycle && value != 1)
        fail($sformatf("an event %0d cycles after the clear's B transfer was lost", event_cycle - response_cycle));
      if (delta >= 0 && delta < 96) begin
        if (results[delta] >= 0 && results[delta] != int'(value))
          fail($sformatf("an event %0d cycles after the clear's write gave %0d and %0d", delta - 16, results[delta], value));
        results[delta] = int'(value);
      end
      abandon_counts();
      line_error_model = int'(value);
      check_registers();
    end
    first_counting = -1;
    for (int i = 0; i < 96; i++) begin
      if (results[i] == 1 && first_counting < 0)
        first_counting = i - 16;
      if (results[i] == 0 && first_counting >= 0)
        fail($sformatf("an event %0d cycles after the clear's write was lost, one at %0d counted", i - 16, first_counting));
    end
    $display("FIGURE clear_latency_cycles %0d", first_counting);
    if (first_counting < 0)
      fail("no event after a clear was counted");

    // events in every cycle across the clear
    for (int slot = 0; slot < 40; slot++)
      synthetic_beat(slot, 1'b1, 1'b0);
    send_beat(1'b0, 1'b1);
    events_before = line_error_events;
    fork
      stream_beats(SYNTHETIC_BASE, 40);
      begin
        clk_cycles(12);
        axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h1, 4'hF, response);
      end
    join
    clk_cycles(40);
    read_value(local_address(LINE_ERROR_COUNT_OFFSET), value);
    write_cycle = 2 * south_w_edge - 1;
    expected_count = 0;
    for (int i = events_before; i < line_error_events; i++)
      if (line_error_cycles[i % LOG_DEPTH] >= write_cycle + first_counting)
        expected_count++;
    if (int'(value) != expected_count)
      fail($sformatf("LINE_ERROR_COUNT %0d after a clear inside a burst, %0d events at or after the clear's cycle", value,
                     expected_count));
    abandon_counts();
    line_error_model = int'(value);
    check_registers();

    // one rising edge swept across a frame sync clear
    for (int i = 0; i < 96; i++)
      sync_results[i] = -1;
    for (int offset = 0; offset < 16; offset++) begin
      frame_sync_pulse();
      read_check(local_address(FRAME_SYNC_COUNT_OFFSET), frame_sync_model, 32'hFFFFFFFF, OKAY,
                 "FRAME_SYNC_COUNT before a swept clear");
      events_before = frame_sync_events;
      fork
        begin
          axil_cycles(6);
          axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, response);
          read_value(local_address(FRAME_SYNC_COUNT_OFFSET), early_value);
        end
        begin
          axil_cycles(offset);
          south_frame_sync = 1;
          axil_cycles(2);
          south_frame_sync = 0;
        end
      join
      axil_cycles(4);
      read_value(local_address(FRAME_SYNC_COUNT_OFFSET), value);
      counted_edge = frame_sync_edges[events_before % LOG_DEPTH] + 1;
      delta = counted_edge - south_w_edge + 16;
      if (frame_sync_events != events_before + 1)
        fail("bench: the sweep pulse made no rising edge");
      if (response != OKAY)
        fail($sformatf("clear of FRAME_SYNC_COUNT in the sweep: response %0d", response));
      if (value > 1)
        fail($sformatf("FRAME_SYNC_COUNT %0d after its clear and one rising edge", value));
      if (counted_edge < south_w_edge && value != 0)
        fail($sformatf("a rising edge counted %0d edges before the clear's W transfer was not cleared", south_w_edge - counted_edge));
      if (counted_edge >= south_b_edge && value != 1)
        fail($sformatf("a rising edge counted %0d edges after the clear's B transfer was lost", counted_edge - south_b_edge));
      if (early_value > value)
        fail($sformatf("FRAME_SYNC_COUNT read %0d right after the clear's B transfer and %0d later", early_value, value));
      if (delta >= 0 && delta < 96) begin
        if (sync_results[delta] >= 0 && sync_results[delta] != int'(value))
          fail($sformatf("a rising edge counted %0d edges after the clear's W transfer gave %0d and %0d", delta - 16,
                         sync_results[delta], value));
        sync_results[delta] = int'(value);
      end
      frame_sync_model = int'(value);
    end
    first_sync_counting = -100;
    for (int i = 0; i < 96; i++) begin
      if (sync_results[i] == 1 && first_sync_counting < -16)
        first_sync_counting = i - 16;
      if (sync_results[i] == 0 && first_sync_counting >= -16)
        fail($sformatf("a rising edge counted %0d edges after the clear's W transfer was cleared, one at %0d counted", i - 16,
                       first_sync_counting));
    end
    $display("FIGURE frame_sync_clear_edges %0d", first_sync_counting);
    if (first_sync_counting < -16)
      fail("no rising edge of frame sync after a clear was counted");

    // rising edges every other cycle across the clear
    events_before = frame_sync_events;
    fork
      for (int pulse = 0; pulse < 12; pulse++) begin
        south_frame_sync = 1;
        axil_cycle();
        south_frame_sync = 0;
        axil_cycle();
      end
      begin
        axil_cycles(9);
        axil_write(local_address(COUNTER_CLEAR_OFFSET), 32'h2, 4'hF, response);
      end
    join
    axil_cycles(4);
    read_value(local_address(FRAME_SYNC_COUNT_OFFSET), value);
    expected_count = 0;
    for (int i = events_before; i < frame_sync_events; i++)
      if (frame_sync_edges[i % LOG_DEPTH] + 1 >= south_w_edge + first_sync_counting)
        expected_count++;
    if (int'(value) != expected_count)
      fail($sformatf("FRAME_SYNC_COUNT %0d after its clear inside a pulse train, %0d rising edges counted at or after the clear",
                     value, expected_count));
    frame_sync_model = int'(value);
    frame_sync_pulse();
    read_check(local_address(FRAME_SYNC_COUNT_OFFSET), frame_sync_model, 32'hFFFFFFFF, OKAY, "FRAME_SYNC_COUNT after a pulse train");
  endtask

  task automatic abandon_counts();
    frame_count_model = 0;
    estimate_count_model = 0;
    line_error_model = 0;
    failed_tile_model = 0;
    wait_model = 0;
  endtask

  // a chained test starts after a clk reset, without a reference
  task automatic restart_clk();
    clk_cycles(64);
    reset_n = 0;
    clk_cycles(12);
    reset_n = 1;
    clk_cycles(8);
    record_next = 0;
    last_progress_cycle = cycle;
  endtask

  initial begin
    string list;
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    run_tests = list;

    // tests chained by commas
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    reset_n = 0;
    south_axil_reset_n = 0;
    clk_cycles(12);
    reset_n = 1;
    south_axil_reset_n = 1;
    checking = 1;
    clk_cycles(8);
    neighbour_checking = 1;
    vec_tready = 1;
    last_progress_cycle = cycle;
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0)
        restart_clk();
      case (test_name)
        "workload": test_workload();
        "pan": test_pan();
        "straddle": test_straddle();
        "flat": test_flat();
        "malformed": test_malformed();
        "faint": test_faint();
        "threshold_edge": test_threshold_edge();
        "backpressure": test_backpressure();
        "reset_clk": test_reset_clk();
        "reset_axil": test_reset_axil();
        "column_bus": test_column_bus();
        "counters": test_counters();
        "double_damage": test_double_damage();
        "busy_stall": test_busy_stall();
        default: fail({"unknown test ", test_name});
      endcase
    end
    clk_cycles(64);
    finish_run();
  end

endmodule
