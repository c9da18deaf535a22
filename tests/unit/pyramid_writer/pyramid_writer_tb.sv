`timescale 1ps/100fs

module pyramid_writer_tb;

  localparam int FRAME_BEATS = 2688;
  localparam int FRAME_LINES = 224;
  localparam int FRAME_PIXELS = 128 * 128 + 64 * 64 + 32 * 32;

  logic clk = 1'b1;

  always #454.5 clk = ~clk;

  int errors = 0;
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL at edge %0d: %s", edge_count, message);
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // device under test

  logic        reset_n = 1'b0;
  logic        rst_port;
  logic        rst;
  logic [63:0] pyr_tdata = '0;
  logic        pyr_tvalid = 1'b0;
  logic        pyr_tuser = 1'b0;
  logic        pyr_tlast = 1'b0;
  logic        pyr_tready;
  logic        enable = 1'b1;
  logic        est_done = 1'b0;
  logic        est_start;
  logic        est_current_set;
  logic [1:0][2:0]        bank_ce;
  logic [1:0][2:0]        bank_we;
  logic [1:0][2:0][7:0]   bank_addr;
  logic [1:0][2:0][255:0] bank_wdata;
  logic        frame_good;
  logic [1:0]  line_error;
  logic        frame_waited;
  logic        ref_valid;
  logic        last_good_set;
  logic        hold_off;

  reset_sync u_reset (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (1'b0),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  pyramid_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .test_mode       (1'b0),
    .pyr_tdata       (pyr_tdata),
    .pyr_tvalid      (pyr_tvalid),
    .pyr_tuser       (pyr_tuser),
    .pyr_tlast       (pyr_tlast),
    .pyr_tready      (pyr_tready),
    .enable          (enable),
    .est_done        (est_done),
    .est_start       (est_start),
    .est_current_set (est_current_set),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .frame_good      (frame_good),
    .line_error      (line_error),
    .frame_waited    (frame_waited),
    .ref_valid       (ref_valid),
    .last_good_set   (last_good_set),
    .hold_off        (hold_off)
  );

  // bank memories

  logic [255:0] memory [2][3][256];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 3; b++)
        if (bank_ce[s][b] && bank_we[s][b]) memory[s][b][bank_addr[s][b]] <= bank_wdata[s][b];
  end

  // frames

  typedef struct {
    logic [63:0] data;
    logic        user;
    logic        last;
    int          frame;
  } beat_t;

  typedef enum {GOOD, DAMAGED} outcome_t;

  logic [7:0] pixels [64][FRAME_PIXELS];
  beat_t beat_queue[$];
  outcome_t outcomes[$];
  int good_frames[$];
  int frame_number = 0;

  function automatic int pixel_index(int level, int row, int x);
    if (level == 0) return 128 * row + x;
    if (level == 1) return 128 * 128 + 64 * row + x;
    return 128 * 128 + 64 * 64 + 32 * row + x;
  endfunction

  function automatic int new_frame();
    int f;
    f = frame_number % 64;
    frame_number++;
    for (int i = 0; i < FRAME_PIXELS; i++) pixels[f][i] = 8'($urandom());
    return f;
  endfunction

  // damage kinds
  localparam int NONE = 0;
  localparam int SHORT_LINE = 1;
  localparam int LONG_LINE = 2;
  localparam int MISSING_LAST = 3;
  localparam int CUT = 4;
  localparam int EXTRA_LINE = 5;
  localparam int USER_LAST = 6;
  localparam int STRAY_LAST = 7;

  // pushes the beats of frame f; the damage acts at line `where` (or beat
  // `where` for CUT)
  task automatic push_frame(int f, int damage = NONE, int where = 0);
    int line_number = 0;
    int count = 0;
    for (int level = 0; level < 3; level++) begin
      int width;
      int lines;
      width = 128 >> level;
      lines = width + ((damage == EXTRA_LINE && level == 0) ? 1 : 0);
      for (int row = 0; row < lines; row++) begin
        int beats;
        beats = width / 8;
        if (damage == SHORT_LINE && line_number == where) beats--;
        if (damage == LONG_LINE && line_number == where) beats++;
        for (int b = 0; b < beats; b++) begin
          beat_t beat;
          for (int i = 0; i < 8; i++) beat.data[8 * i +: 8] = pixels[f][pixel_index(level, row % width, (8 * b + i) % width)];
          beat.user = line_number == 0 && b == 0;
          beat.last = b == beats - 1;
          if (damage == MISSING_LAST && line_number == where) beat.last = 1'b0;
          if (damage == USER_LAST && line_number == 0 && b == 0) beat.last = 1'b1;
          if (damage == STRAY_LAST && line_number == where && b == 1) beat.last = 1'b1;
          beat.frame = f;
          if (damage == CUT && count == where) return;
          beat_queue.push_back(beat);
          count++;
        end
        line_number++;
      end
    end
  endtask

  task automatic push_stray(int count);
    for (int k = 0; k < count; k++) begin
      beat_t beat;
      beat.data = {$urandom(), $urandom()};
      beat.user = 1'b0;
      beat.last = chance(20);
      beat.frame = -1;
      beat_queue.push_back(beat);
    end
  endtask

  function automatic logic [255:0] expected_word(int f, int bank, int address);
    logic [255:0] word;
    int level;
    int row;
    int column;
    if (bank < 2) begin
      level = 0;
      row = address / 2;
      column = 2 * (address % 2) + bank;
    end else if (address < 128) begin
      level = 1;
      row = address / 2;
      column = address % 2;
    end else begin
      level = 2;
      row = address - 128;
      column = 0;
    end
    for (int x = 32 * column; x < 32 * column + 32; x++) word[8 * (x % 32) +: 8] = pixels[f][pixel_index(level, row, x)];
    return word;
  endfunction

  task automatic check_set(int set, int f, string what);
    int bad = 0;
    for (int bank = 0; bank < 3; bank++) begin
      for (int address = 0; address < ((bank < 2) ? 256 : 160); address++) begin
        if (memory[set][bank][address] !== expected_word(f, bank, address)) bad++;
      end
    end
    if (bad != 0) fail($sformatf("%s: set %0d differs from frame %0d in %0d words", what, set, f, bad));
  endtask

  // stream driver, acting 1 ps after each rising edge

  int gap_percent = 0;
  int accepted = 0;
  int first_accept_edge = -1;
  logic seen_tready = 1'b0;
  logic driving = 1'b0;
  beat_t current;

  always @(posedge clk) begin
    #1;
    if (pyr_tvalid && seen_tready) begin
      accepted++;
      if (first_accept_edge < 0) first_accept_edge = edge_count;
      driving = 1'b0;
      pyr_tvalid = 1'b0;
    end
    if (!driving && beat_queue.size() > 0 && !chance(gap_percent)) begin
      current = beat_queue.pop_front();
      driving = 1'b1;
      pyr_tvalid = 1'b1;
      pyr_tdata = current.data;
      pyr_tuser = current.user;
      pyr_tlast = current.last;
    end
    seen_tready = pyr_tready;
  end

  // frame-level model and checks

  logic model_set = 1'b0;
  logic model_ref_valid = 1'b0;
  logic model_last_good = 1'b0;
  int   model_image [2];
  int   count_good = 0;
  int   count_error = 0;
  int   count_double = 0;
  int   count_waited = 0;
  int   count_start = 0;
  int   expect_waited = 0;
  logic expect_start = 1'b0;
  int   start_due = -1;
  int   check_due = -1;
  int   check_set_number;
  int   check_frame;
  int   done_delay_max = 300;
  int   done_due = -1;
  logic holding = 1'b0;
  int   hold_from = -1;
  int   hold_to = -1;
  logic waited_now = 1'b0;
  logic seen_rst = 1'b1;
  int   quiet_from = -1;
  int   quiet_to = -1;
  logic seen_transfer = 1'b0;

  // the model acts after the driver, so it sees the values of the new cycle
  always @(posedge clk) begin
    #1.5;

    // transfers at the edge just passed
    if (seen_transfer && edge_count >= quiet_from && edge_count <= quiet_to)
      fail("beat accepted during the reset window");
    if (seen_transfer && holding && edge_count > hold_from)
      fail("beat accepted during the hold-off");

    // bank ports
    begin
      int enables;
      enables = 0;
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 3; b++) begin
          if (bank_ce[s][b] !== bank_we[s][b]) fail("bank we differs from ce");
          if (bank_ce[s][b]) begin
            enables++;
            if (model_ref_valid && s == model_last_good) fail($sformatf("write into the last good set %0d", s));
            if (s != model_set) fail($sformatf("write into set %0d, expected set %0d", s, model_set));
          end
        end
      end
      if (enables > 1) fail("more than one bank enabled");
    end

    if (seen_rst) begin
      model_set = 1'b0;
      model_ref_valid = 1'b0;
      model_last_good = 1'b0;
      expect_start = 1'b0;
      start_due = -1;
      done_due = -1;
      holding = 1'b0;
      waited_now = 1'b0;
    end else begin
      if (line_error == 2'd2) count_double++;
      for (int n = 0; n < line_error; n++) begin
        count_error++;
        if (outcomes.size() == 0 || outcomes[0] != DAMAGED) fail("unexpected line error");
        else void'(outcomes.pop_front());
      end
      if (frame_good) begin
        int f;
        count_good++;
        if (outcomes.size() == 0 || outcomes[0] != GOOD) fail("unexpected good frame");
        else void'(outcomes.pop_front());
        if (good_frames.size() == 0) begin
          fail("good frame without a frame");
          f = -1;
        end else f = good_frames.pop_front();
        check_due = edge_count + 2;
        check_set_number = model_set;
        check_frame = f;
        model_image[model_set] = f;
        if (model_ref_valid && enable) begin
          start_due = edge_count + 1;
          holding = 1'b1;
          hold_from = edge_count;
          waited_now = 1'b0;
        end
        model_last_good = model_set;
        model_ref_valid = 1'b1;
        model_set = ~model_set;
        if (ref_valid !== 1'b1 || last_good_set !== model_last_good || hold_off !== holding)
          fail("status after a good frame");
      end
      if (est_start) begin
        count_start++;
        if (edge_count != start_due) fail($sformatf("estimation start at edge %0d, expected %0d", edge_count, start_due));
        if (est_current_set !== model_last_good) fail("estimation current set");
        check_set(model_last_good, model_image[model_last_good], "current set at estimation start");
        check_set(~model_last_good, model_image[~model_last_good], "reference set at estimation start");
        done_due = edge_count + 1 + $urandom_range(done_delay_max);
      end
      if (est_done) begin
        holding = 1'b0;
        hold_to = edge_count;
        if (waited_now) expect_waited++;
        waited_now = 1'b0;
      end
      if (frame_waited) count_waited++;
      if (holding && pyr_tvalid && !pyr_tready) waited_now = 1'b1;
      if (holding && edge_count > hold_from && pyr_tready) fail("pyr_tready high during the hold-off");
      if (!holding && !seen_rst && !rst && edge_count > quiet_to + 4 && edge_count > hold_to + 1 && !pyr_tready)
        fail("pyr_tready low outside the hold-off");
      if (check_due == edge_count && check_frame >= 0) check_set(check_set_number, check_frame, "good frame");
    end

    est_done = 1'b0;
    if (done_due == edge_count) est_done = 1'b1;

    seen_transfer = pyr_tvalid && pyr_tready;
    seen_rst = rst;
  end

  // frame requests, expanded by one process so that the frame tasks have a
  // single call site
  localparam int STRAY = -1;
  localparam int ABANDONED = 2;

  typedef struct {
    int damage;
    int where;
    int outcome;
  } request_t;

  request_t requests[$];

  always begin
    request_t request;
    int f;
    wait (requests.size() > 0);
    request = requests.pop_front();
    if (request.damage == STRAY) push_stray(request.where);
    else begin
      f = new_frame();
      push_frame(f, request.damage, request.where);
      if (request.outcome == 0) begin
        outcomes.push_back(GOOD);
        good_frames.push_back(f);
      end else if (request.outcome == 1) outcomes.push_back(DAMAGED);
    end
  end

  task automatic request(int damage, int where, int outcome);
    request_t item;
    item.damage = damage;
    item.where = where;
    item.outcome = outcome;
    requests.push_back(item);
  endtask

  // bench steps

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic wait_drained();
    int limit = 0;
    while ((requests.size() > 0 || beat_queue.size() > 0 || driving || holding || est_done || done_due >= edge_count) && limit < 100000) begin
      tick();
      limit++;
    end
    if (limit >= 100000) fail("stream did not drain");
    tick(8);
  endtask

  task automatic good_frame();
    request(NONE, 0, 0);
  endtask

  task automatic damaged_frame(int damage, int where);
    request(damage, where, 1);
  endtask

  task automatic stray(int count);
    request(STRAY, count, 0);
  endtask

  task automatic check_counts(string step);
    if (outcomes.size() != 0) fail($sformatf("%s: %0d frame outcomes missing", step, outcomes.size()));
    if (count_waited != expect_waited) fail($sformatf("%s: %0d waits counted, expected %0d", step, count_waited, expect_waited));
    if (ref_valid !== model_ref_valid || last_good_set !== model_last_good) fail($sformatf("%s: status", step));
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model_image[0] = -1;
    model_image[1] = -1;
    tick(5);
    reset_n = 1'b1;
    tick(5);

    $display("step: first frame, stray beats before it");
    stray(7);
    good_frame();
    wait_drained();
    check_counts("first frame");
    if (count_start != 0) fail("estimation started without a reference");

    $display("step: second frame starts an estimation");
    gap_percent = 20;
    good_frame();
    wait_drained();
    check_counts("second frame");
    if (count_start != 1) fail("second frame did not start an estimation");

    $display("step: back-to-back frames into the hold-off");
    gap_percent = 0;
    good_frame();
    good_frame();
    good_frame();
    wait_drained();
    check_counts("back-to-back");
    if (count_start != 4 || expect_waited < 2) fail($sformatf("back-to-back: %0d starts, %0d waits", count_start, expect_waited));

    $display("step: damaged frames");
    gap_percent = 10;
    damaged_frame(SHORT_LINE, 3);
    damaged_frame(LONG_LINE, 130);
    damaged_frame(MISSING_LAST, 223);
    damaged_frame(EXTRA_LINE, 0);
    damaged_frame(USER_LAST, 0);
    damaged_frame(STRAY_LAST, 200);
    damaged_frame(SHORT_LINE, 192);
    damaged_frame(LONG_LINE, 223);
    good_frame();
    wait_drained();
    check_counts("damaged frames");
    if (count_error != 8) fail($sformatf("damaged frames: %0d line errors", count_error));

    $display("step: early start of frame");
    damaged_frame(CUT, 1000);
    good_frame();
    damaged_frame(CUT, FRAME_BEATS - 1);
    good_frame();
    stray(5);
    damaged_frame(CUT, 1);
    good_frame();
    wait_drained();
    check_counts("early start");

    $display("step: first beat with tuser and tlast after a cut frame");
    begin
      int errors_before;
      errors_before = count_error;
      damaged_frame(CUT, 5);
      damaged_frame(USER_LAST, 0);
      damaged_frame(CUT, FRAME_BEATS - 1);
      damaged_frame(USER_LAST, 0);
      damaged_frame(USER_LAST, 0);
      damaged_frame(CUT, 1500);
      wait_drained();
      tick(200);
      damaged_frame(USER_LAST, 0);
      good_frame();
      wait_drained();
      check_counts("tuser and tlast after a cut frame");
      if (count_double != 3 || count_error != errors_before + 7)
        fail($sformatf("tuser and tlast after a cut frame: %0d beats damaged two frames, %0d line errors", count_double,
                       count_error - errors_before));
    end

    $display("step: estimation disabled");
    enable = 1'b0;
    begin
      int starts;
      starts = count_start;
      good_frame();
      good_frame();
      wait_drained();
      if (count_start != starts) fail("estimation started while disabled");
    end
    enable = 1'b1;
    check_counts("disabled");

    $display("step: clk reset in mid-frame");
    gap_percent = 0;
    begin
      int low_edge;
      int high_edge;
      request(NONE, 0, ABANDONED);
      tick(900);
      reset_n = 1'b0;
      low_edge = edge_count + 1;
      quiet_from = low_edge + 3;
      quiet_to = 1000000;
      tick(12);
      first_accept_edge = -1;
      reset_n = 1'b1;
      high_edge = edge_count + 1;
      quiet_to = high_edge + 3;
      tick(6);
      if (first_accept_edge != high_edge + 4) fail($sformatf("first beat after reset at edge %0d, expected %0d", first_accept_edge, high_edge + 4));
      wait_drained();
      good_frame();
      wait_drained();
      check_counts("reset in mid-frame");
      if (last_good_set !== 1'b0) fail("first frame after reset not in set 0");
    end

    $display("step: clk reset during the hold-off, start of frame in the first cycle");
    begin
      int low_edge;
      int high_edge;
      int starts;
      good_frame();
      done_delay_max = 3000;
      wait (holding);
      tick(20);
      starts = count_start;
      reset_n = 1'b0;
      low_edge = edge_count + 1;
      quiet_from = low_edge + 3;
      quiet_to = 1000000;
      tick(2);
      beat_queue.delete();
      tick(8);
      good_frame();
      first_accept_edge = -1;
      reset_n = 1'b1;
      high_edge = edge_count + 1;
      quiet_to = high_edge + 3;
      done_delay_max = 300;
      tick(6);
      if (first_accept_edge != high_edge + 4) fail($sformatf("first beat after reset at edge %0d, expected %0d", first_accept_edge, high_edge + 4));
      good_frame();
      wait_drained();
      check_counts("reset in hold-off");
      if (count_start != starts + 1) fail("estimation after the hold-off reset");
    end

    tick(10);
    $display("pyramid_writer_tb: %0d beats, %0d good frames, %0d line errors, %0d estimations, %0d waits",
             accepted, count_good, count_error, count_start, count_waited);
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
