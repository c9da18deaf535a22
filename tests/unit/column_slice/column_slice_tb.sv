`timescale 1ps/100fs

module column_slice_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFICATION = 32'h4D45_0102;

  // clocks, rising edges aligned

  logic clk = 1'b1;
  logic axil_clk = 1'b0;

  always #454.5 clk = ~clk;
  always #909 axil_clk = ~axil_clk;

  int errors = 0;
  int axil_edge = 0;

  always @(posedge axil_clk) axil_edge <= axil_edge + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL at edge %0d: %s", axil_edge, message);
  endtask

  // bench-driven pins

  logic [11:0] m_awaddr = '0;
  logic        m_awvalid = 1'b0;
  logic [31:0] m_wdata = '0;
  logic [3:0]  m_wstrb = '0;
  logic        m_wvalid = 1'b0;
  logic        m_bready = 1'b0;
  logic [11:0] m_araddr = '0;
  logic        m_arvalid = 1'b0;
  logic        m_rready = 1'b0;
  logic        axil_reset_n = 1'b0;
  logic        clk_reset_n = 1'b0;
  logic        frame_sync_pin = 1'b0;
  logic [1:0]  strap_pin = 2'd0;
  logic [4:0]  events [2];
  logic [3:0]  levels [2];

  initial begin
    events[0] = '0;
    events[1] = '0;
    levels[0] = 4'b0101;
    levels[1] = 4'b1010;
  end

  // dut outputs

  logic        m_awready;
  logic        m_wready;
  logic [1:0]  m_bresp;
  logic        m_bvalid;
  logic        m_arready;
  logic [31:0] m_rdata;
  logic [1:0]  m_rresp;
  logic        m_rvalid;

  logic [11:0] mid_awaddr;
  logic        mid_awvalid;
  logic        mid_awready;
  logic [31:0] mid_wdata;
  logic [3:0]  mid_wstrb;
  logic        mid_wvalid;
  logic        mid_wready;
  logic [1:0]  mid_bresp;
  logic        mid_bvalid;
  logic        mid_bready;
  logic [11:0] mid_araddr;
  logic        mid_arvalid;
  logic        mid_arready;
  logic [31:0] mid_rdata;
  logic [1:0]  mid_rresp;
  logic        mid_rvalid;
  logic        mid_rready;
  logic        mid_reset_n;
  logic        mid_frame_sync;
  logic [1:0]  mid_strap;

  logic [11:0] n_awaddr;
  logic        n_awvalid;
  logic        n_awready = 1'b0;
  logic [31:0] n_wdata;
  logic [3:0]  n_wstrb;
  logic        n_wvalid;
  logic        n_wready = 1'b0;
  logic [1:0]  n_bresp = 2'b00;
  logic        n_bvalid = 1'b0;
  logic        n_bready;
  logic [11:0] n_araddr;
  logic        n_arvalid;
  logic        n_arready = 1'b0;
  logic [31:0] n_rdata = '0;
  logic [1:0]  n_rresp = 2'b00;
  logic        n_rvalid = 1'b0;
  logic        n_rready;
  logic        n_reset_n;
  logic        n_frame_sync;
  logic [1:0]  n_strap;

  logic        axil_rst [2];
  logic [1:0]  instance_number [2];
  logic        frame_sync [2];
  logic        local_write [2];
  logic [9:0]  local_write_address [2];
  logic [31:0] local_write_data [2];
  logic [3:0]  local_write_strobe [2];
  logic        local_write_error [2];
  logic        local_read [2];
  logic [9:0]  local_read_address [2];
  logic [31:0] local_read_data [2];
  logic        local_read_error [2];
  logic        enable [2];
  logic [15:0] peak_threshold [2];

  // devices under test

  logic clk_rst_port;
  logic clk_rst;

  reset_sync u_clk_reset (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .test_mode (1'b0),
    .rst_port  (clk_rst_port),
    .rst       (clk_rst)
  );

  column_slice u_slice_0 (
    .axil_clk            (axil_clk),
    .test_mode           (1'b0),
    .south_axil_awaddr   (m_awaddr),
    .south_axil_awvalid  (m_awvalid),
    .south_axil_awready  (m_awready),
    .south_axil_wdata    (m_wdata),
    .south_axil_wstrb    (m_wstrb),
    .south_axil_wvalid   (m_wvalid),
    .south_axil_wready   (m_wready),
    .south_axil_bresp    (m_bresp),
    .south_axil_bvalid   (m_bvalid),
    .south_axil_bready   (m_bready),
    .south_axil_araddr   (m_araddr),
    .south_axil_arvalid  (m_arvalid),
    .south_axil_arready  (m_arready),
    .south_axil_rdata    (m_rdata),
    .south_axil_rresp    (m_rresp),
    .south_axil_rvalid   (m_rvalid),
    .south_axil_rready   (m_rready),
    .south_axil_reset_n  (axil_reset_n),
    .south_frame_sync    (frame_sync_pin),
    .south_strap         (strap_pin),
    .north_axil_awaddr   (mid_awaddr),
    .north_axil_awvalid  (mid_awvalid),
    .north_axil_awready  (mid_awready),
    .north_axil_wdata    (mid_wdata),
    .north_axil_wstrb    (mid_wstrb),
    .north_axil_wvalid   (mid_wvalid),
    .north_axil_wready   (mid_wready),
    .north_axil_bresp    (mid_bresp),
    .north_axil_bvalid   (mid_bvalid),
    .north_axil_bready   (mid_bready),
    .north_axil_araddr   (mid_araddr),
    .north_axil_arvalid  (mid_arvalid),
    .north_axil_arready  (mid_arready),
    .north_axil_rdata    (mid_rdata),
    .north_axil_rresp    (mid_rresp),
    .north_axil_rvalid   (mid_rvalid),
    .north_axil_rready   (mid_rready),
    .north_axil_reset_n  (mid_reset_n),
    .north_frame_sync    (mid_frame_sync),
    .north_strap         (mid_strap),
    .axil_rst            (axil_rst[0]),
    .instance_number     (instance_number[0]),
    .frame_sync          (frame_sync[0]),
    .local_write         (local_write[0]),
    .local_write_address (local_write_address[0]),
    .local_write_data    (local_write_data[0]),
    .local_write_strobe  (local_write_strobe[0]),
    .local_write_error   (local_write_error[0]),
    .local_read          (local_read[0]),
    .local_read_address  (local_read_address[0]),
    .local_read_data     (local_read_data[0]),
    .local_read_error    (local_read_error[0])
  );

  column_slice u_slice_1 (
    .axil_clk            (axil_clk),
    .test_mode           (1'b0),
    .south_axil_awaddr   (mid_awaddr),
    .south_axil_awvalid  (mid_awvalid),
    .south_axil_awready  (mid_awready),
    .south_axil_wdata    (mid_wdata),
    .south_axil_wstrb    (mid_wstrb),
    .south_axil_wvalid   (mid_wvalid),
    .south_axil_wready   (mid_wready),
    .south_axil_bresp    (mid_bresp),
    .south_axil_bvalid   (mid_bvalid),
    .south_axil_bready   (mid_bready),
    .south_axil_araddr   (mid_araddr),
    .south_axil_arvalid  (mid_arvalid),
    .south_axil_arready  (mid_arready),
    .south_axil_rdata    (mid_rdata),
    .south_axil_rresp    (mid_rresp),
    .south_axil_rvalid   (mid_rvalid),
    .south_axil_rready   (mid_rready),
    .south_axil_reset_n  (mid_reset_n),
    .south_frame_sync    (mid_frame_sync),
    .south_strap         (mid_strap),
    .north_axil_awaddr   (n_awaddr),
    .north_axil_awvalid  (n_awvalid),
    .north_axil_awready  (n_awready),
    .north_axil_wdata    (n_wdata),
    .north_axil_wstrb    (n_wstrb),
    .north_axil_wvalid   (n_wvalid),
    .north_axil_wready   (n_wready),
    .north_axil_bresp    (n_bresp),
    .north_axil_bvalid   (n_bvalid),
    .north_axil_bready   (n_bready),
    .north_axil_araddr   (n_araddr),
    .north_axil_arvalid  (n_arvalid),
    .north_axil_arready  (n_arready),
    .north_axil_rdata    (n_rdata),
    .north_axil_rresp    (n_rresp),
    .north_axil_rvalid   (n_rvalid),
    .north_axil_rready   (n_rready),
    .north_axil_reset_n  (n_reset_n),
    .north_frame_sync    (n_frame_sync),
    .north_strap         (n_strap),
    .axil_rst            (axil_rst[1]),
    .instance_number     (instance_number[1]),
    .frame_sync          (frame_sync[1]),
    .local_write         (local_write[1]),
    .local_write_address (local_write_address[1]),
    .local_write_data    (local_write_data[1]),
    .local_write_strobe  (local_write_strobe[1]),
    .local_write_error   (local_write_error[1]),
    .local_read          (local_read[1]),
    .local_read_address  (local_read_address[1]),
    .local_read_data     (local_read_data[1]),
    .local_read_error    (local_read_error[1])
  );

  for (genvar i = 0; i < 2; i++) begin : g_regs
    control_regs u_regs (
      .axil_clk        (axil_clk),
      .axil_rst        (axil_rst[i]),
      .clk             (clk),
      .rst             (clk_rst),
      .test_mode       (1'b0),
      .write           (local_write[i]),
      .write_address   (local_write_address[i]),
      .write_data      (local_write_data[i]),
      .write_strobe    (local_write_strobe[i]),
      .write_error     (local_write_error[i]),
      .read            (local_read[i]),
      .read_address    (local_read_address[i]),
      .read_data       (local_read_data[i]),
      .read_error      (local_read_error[i]),
      .instance_number (instance_number[i]),
      .frame_sync      (frame_sync[i]),
      .frame_good      (events[i][0]),
      .estimate_done   (events[i][1]),
      .line_error      ({1'b0, events[i][2]}),
      .tile_failed     (events[i][3]),
      .frame_waited    (events[i][4]),
      .busy            (levels[i][0]),
      .ref_valid       (levels[i][1]),
      .last_good_set   (levels[i][2]),
      .hold_off        (levels[i][3]),
      .enable          (enable[i]),
      .peak_threshold  (peak_threshold[i])
    );
  end

  // register model

  logic [1:0]  model_strap = 2'd0;
  logic        model_enable [2];
  logic [15:0] model_threshold [2];
  logic [15:0] model_count [2][5];
  logic [15:0] model_sync_count [2];
  logic [31:0] north_memory [logic [11:0]];
  logic [31:0] slave_memory [logic [11:0]];

  function automatic logic [31:0] north_default(logic [11:0] address);
    return {8'hA5, 4'h0, address, 8'h5A};
  endfunction

  function automatic int local_index(logic [11:0] address);
    if (address[11:10] == model_strap) return 0;
    if (address[11:10] == model_strap + 2'd1) return 1;
    return -1;
  endfunction

  function automatic logic [33:0] expect_read(logic [11:0] address);
    int i;
    logic [7:0] index;
    logic [31:0] value;
    i = local_index(address);
    index = address[9:2];
    if (i < 0) begin
      if (index >= 8'h80) return {SLVERR, 20'hBAD00, address};
      return {OKAY, north_memory.exists({address[11:2], 2'b00}) ? north_memory[{address[11:2], 2'b00}] : north_default({address[11:2], 2'b00})};
    end
    case (index)
      8'd0: value = IDENTIFICATION;
      8'd1: value = {31'd0, model_enable[i]};
      8'd2: value = {16'd0, model_threshold[i]};
      8'd3: value = {26'd0, (i == 0) ? model_strap : model_strap + 2'd1, levels[i]};
      8'd4, 8'd5, 8'd6, 8'd7, 8'd8: value = {16'd0, model_count[i][index - 8'd4]};
      8'd9: value = {16'd0, model_sync_count[i]};
      8'd10: value = 32'd0;
      default: return {SLVERR, 32'd0};
    endcase
    return {OKAY, value};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) result[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    return result;
  endfunction

  // applies a write to the model and returns the expected response
  function automatic logic [1:0] model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int i;
    logic [7:0] index;
    logic [31:0] merged;
    i = local_index(address);
    index = address[9:2];
    if (i < 0) begin
      if (index >= 8'h80) return SLVERR;
      merged = merge(north_memory.exists({address[11:2], 2'b00}) ? north_memory[{address[11:2], 2'b00}] : north_default({address[11:2], 2'b00}), data, strobe);
      north_memory[{address[11:2], 2'b00}] = merged;
      return OKAY;
    end
    if (index > 8'd10) return SLVERR;
    if (index == 8'd1 && strobe[0]) model_enable[i] = data[0];
    if (index == 8'd2) model_threshold[i] = merge({16'd0, model_threshold[i]}, data, strobe) & 32'h0000FFFF;
    return OKAY;
  endfunction

  task automatic model_axil_reset();
    for (int i = 0; i < 2; i++) begin
      model_enable[i] = 1'b1;
      model_threshold[i] = 16'h0800;
      model_sync_count[i] = 16'd0;
    end
  endtask

  task automatic model_clk_reset();
    for (int i = 0; i < 2; i++) for (int k = 0; k < 5; k++) model_count[i][k] = 16'd0;
  endtask

  // master agent
  // Every agent acts 1 ps after a rising edge of axil_clk; a handshake at an
  // edge is judged from the values seen in the cycle before it.

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic        check;
  } request_t;

  request_t write_queue[$];
  request_t read_queue[$];
  request_t b_expect[$];
  request_t r_expect[$];
  request_t aw_current;
  request_t w_current;
  request_t ar_current;
  logic aw_active = 1'b0;
  logic w_active = 1'b0;
  logic ar_active = 1'b0;
  int w_next = 0;
  request_t w_pending[$];

  int gap_percent = 0;
  int ready_percent = 100;
  int responses_b = 0;
  int responses_r = 0;
  logic flush = 1'b0;

  int aw_edge = -1;
  int ar_edge = -1;
  int mid_aw_edge = -1;

  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_arready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp;
  logic seen_rvalid = 1'b0;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  logic seen_clear [2];

  always @(posedge axil_clk) begin
    #1;
    #0.5;
    seen_clear[0] = u_slice_0.handshake_clear;
    seen_clear[1] = u_slice_1.handshake_clear;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge axil_clk) begin
    #1;

    // handshakes at the edge just passed
    if (m_awvalid && seen_awready) begin
      if (aw_edge < 0) aw_edge = axil_edge;
      b_expect.push_back(aw_current);
      aw_active = 1'b0;
      m_awvalid = 1'b0;
    end
    if (m_wvalid && seen_wready) begin
      w_active = 1'b0;
      m_wvalid = 1'b0;
    end
    if (m_arvalid && seen_arready) begin
      if (ar_edge < 0) ar_edge = axil_edge;
      r_expect.push_back(ar_current);
      ar_active = 1'b0;
      m_arvalid = 1'b0;
    end
    if (seen_bvalid && m_bready) begin
      responses_b++;
      if (b_expect.size() == 0) fail("write response without a request");
      else begin
        request_t expected;
        expected = b_expect.pop_front();
        if (seen_bresp !== expected.response)
          fail($sformatf("write 0x%03h: bresp %0d, expected %0d", expected.address, seen_bresp, expected.response));
      end
    end
    if (seen_rvalid && m_rready) begin
      responses_r++;
      if (r_expect.size() == 0) fail("read response without a request");
      else begin
        request_t expected;
        expected = r_expect.pop_front();
        if (seen_rresp !== expected.response)
          fail($sformatf("read 0x%03h: rresp %0d, expected %0d", expected.address, seen_rresp, expected.response));
        if (expected.check && seen_rdata !== expected.data)
          fail($sformatf("read 0x%03h: rdata 0x%08h, expected 0x%08h", expected.address, seen_rdata, expected.data));
      end
    end

    if (flush) begin
      flush = 1'b0;
      write_queue.delete();
      read_queue.delete();
      w_pending.delete();
      b_expect.delete();
      r_expect.delete();
      aw_active = 1'b0;
      w_active = 1'b0;
      ar_active = 1'b0;
      m_awvalid = 1'b0;
      m_wvalid = 1'b0;
      m_arvalid = 1'b0;
    end

    // new requests
    if (!aw_active && write_queue.size() > 0 && !chance(gap_percent)) begin
      aw_current = write_queue.pop_front();
      w_pending.push_back(aw_current);
      aw_active = 1'b1;
      m_awvalid = 1'b1;
      m_awaddr = aw_current.address;
    end
    if (!w_active && w_pending.size() > 0 && !chance(gap_percent)) begin
      w_current = w_pending.pop_front();
      w_active = 1'b1;
      m_wvalid = 1'b1;
      m_wdata = w_current.data;
      m_wstrb = w_current.strobe;
    end
    if (!ar_active && read_queue.size() > 0 && !chance(gap_percent)) begin
      ar_current = read_queue.pop_front();
      ar_active = 1'b1;
      m_arvalid = 1'b1;
      m_araddr = ar_current.address;
    end
    // response stability on the south port
    if (seen_bvalid && !m_bready && !seen_clear[0] && (!m_bvalid || m_bresp !== seen_bresp))
      fail("south bvalid or bresp changed before the handshake");
    if (seen_rvalid && !m_rready && !seen_clear[0] && (!m_rvalid || m_rdata !== seen_rdata || m_rresp !== seen_rresp))
      fail("south rvalid or rdata changed before the handshake");

    m_bready = chance(ready_percent);
    m_rready = chance(ready_percent);

    seen_awready = m_awready;
    seen_wready = m_wready;
    seen_arready = m_arready;
    seen_bvalid = m_bvalid;
    seen_bresp = m_bresp;
    seen_rvalid = m_rvalid;
    seen_rdata = m_rdata;
    seen_rresp = m_rresp;
  end

  // north slave model, reset by the last slice

  int north_ready_percent = 100;
  int north_delay_max = 0;
  logic north_aw_held = 1'b0;
  logic north_w_held = 1'b0;
  logic north_ar_held = 1'b0;
  logic [11:0] north_aw_address;
  logic [31:0] north_w_data;
  logic [3:0]  north_w_strobe;
  logic [11:0] north_ar_address;
  int north_b_delay = 0;
  int north_r_delay = 0;
  logic north_seen_awvalid = 1'b0;
  logic north_seen_wvalid = 1'b0;
  logic north_seen_arvalid = 1'b0;
  logic north_seen_bready = 1'b0;
  logic north_seen_rready = 1'b0;
  logic [11:0] north_seen_awaddr;
  logic [11:0] north_seen_araddr;
  logic [31:0] north_seen_wdata;

  always @(posedge axil_clk) begin
    #1;
    if (!n_reset_n) begin
      north_aw_held = 1'b0;
      north_w_held = 1'b0;
      north_ar_held = 1'b0;
      n_awready = 1'b0;
      n_wready = 1'b0;
      n_arready = 1'b0;
      n_bvalid = 1'b0;
      n_rvalid = 1'b0;
    end else begin
      // request stability on the north port
      if (north_seen_awvalid && !n_awready && !seen_clear[1] && (!n_awvalid || n_awaddr !== north_seen_awaddr))
        fail("north awvalid or awaddr changed before the handshake");
      if (north_seen_wvalid && !n_wready && !seen_clear[1] && (!n_wvalid || n_wdata !== north_seen_wdata))
        fail("north wvalid or wdata changed before the handshake");
      if (north_seen_arvalid && !n_arready && !seen_clear[1] && (!n_arvalid || n_araddr !== north_seen_araddr))
        fail("north arvalid or araddr changed before the handshake");

      if (north_seen_awvalid && n_awready) begin
        north_aw_held = 1'b1;
        north_aw_address = north_seen_awaddr;
        north_b_delay = $urandom_range(north_delay_max);
      end
      if (north_seen_wvalid && n_wready) begin
        north_w_held = 1'b1;
        north_w_data = north_seen_wdata;
        north_w_strobe = n_wstrb;
      end
      if (north_seen_arvalid && n_arready) begin
        north_ar_held = 1'b1;
        north_ar_address = north_seen_araddr;
        north_r_delay = $urandom_range(north_delay_max);
      end
      if (n_bvalid && north_seen_bready) n_bvalid = 1'b0;
      if (n_rvalid && north_seen_rready) n_rvalid = 1'b0;

      if (north_aw_held && north_w_held && !n_bvalid) begin
        if (north_b_delay > 0) north_b_delay--;
        else begin
          logic [11:0] word_address;
          word_address = {north_aw_address[11:2], 2'b00};
          if (north_aw_address[9:2] >= 8'h80) n_bresp = SLVERR;
          else begin
            n_bresp = OKAY;
            slave_memory[word_address] = merge(slave_memory.exists(word_address) ? slave_memory[word_address] : north_default(word_address), north_w_data, north_w_strobe);
          end
          n_bvalid = 1'b1;
          north_aw_held = 1'b0;
          north_w_held = 1'b0;
        end
      end
      if (north_ar_held && !n_rvalid) begin
        if (north_r_delay > 0) north_r_delay--;
        else begin
          logic [11:0] word_address;
          word_address = {north_ar_address[11:2], 2'b00};
          if (north_ar_address[9:2] >= 8'h80) begin
            n_rresp = SLVERR;
            n_rdata = {20'hBAD00, north_ar_address};
          end else begin
            n_rresp = OKAY;
            n_rdata = slave_memory.exists(word_address) ? slave_memory[word_address] : north_default(word_address);
          end
          n_rvalid = 1'b1;
          north_ar_held = 1'b0;
        end
      end

      n_awready = !north_aw_held && chance(north_ready_percent);
      n_wready = !north_w_held && chance(north_ready_percent);
      n_arready = !north_ar_held && chance(north_ready_percent);

    end
    north_seen_awvalid = n_awvalid;
    north_seen_wvalid = n_wvalid;
    north_seen_arvalid = n_arvalid;
    north_seen_bready = n_bready;
    north_seen_rready = n_rready;
    north_seen_awaddr = n_awaddr;
    north_seen_araddr = n_araddr;
    north_seen_wdata = n_wdata;
  end

  // handshake monitor for the reset windows

  int quiet_south_from = -1;
  int quiet_south_to = -1;
  int quiet_middle_from = -1;
  int quiet_middle_to = -1;
  logic [9:0] seen_south;
  logic [9:0] seen_middle;

  always @(posedge axil_clk) begin
    #1;
    if (axil_edge >= quiet_south_from && axil_edge <= quiet_south_to && seen_south != 0)
      fail($sformatf("south transfer %b during the reset window", seen_south));
    if (axil_edge >= quiet_middle_from && axil_edge <= quiet_middle_to && seen_middle != 0)
      fail($sformatf("middle transfer %b during the reset window", seen_middle));
    if (seen_middle[0] && mid_aw_edge < 0) mid_aw_edge = axil_edge;
    seen_south = {m_awvalid & m_awready, m_wvalid & m_wready, m_bvalid & m_bready,
                  m_arvalid & m_arready, m_rvalid & m_rready, 5'd0};
    seen_middle = {5'd0, mid_rvalid & mid_rready, mid_arvalid & mid_arready,
                   mid_bvalid & mid_bready, mid_wvalid & mid_wready, mid_awvalid & mid_awready};
  end

  // clk-domain events and the counter model

  int event_percent = 0;
  logic [4:0] forced [2];
  realtime clear_time [2];
  logic [4:0] driven [2];

  initial begin
    forced[0] = '0;
    forced[1] = '0;
    clear_time[0] = -1.0;
    clear_time[1] = -1.0;
  end

  logic seen_clk_rst = 1'b1;

  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #1;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 5; k++) begin
        if (seen_clk_rst) model_count[i][k] = 16'd0;
        else if (edge_time == clear_time[i]) model_count[i][k] = {15'd0, driven[i][k]};
        else model_count[i][k] = model_count[i][k] + {15'd0, driven[i][k]};
      end
      for (int k = 0; k < 5; k++) driven[i][k] = forced[i][k] | chance(event_percent);
      events[i] = driven[i];
    end
    seen_clk_rst = clk_rst;
  end

  // a counter clear acts on the clk edge half an axil_clk cycle after its
  // write response becomes valid
  logic clear_watch [2];
  logic [1:0] previous_bvalid = 2'b00;
  logic [1:0] bvalid_at;

  initial begin
    clear_watch[0] = 1'b0;
    clear_watch[1] = 1'b0;
  end

  always @(posedge axil_clk) begin
    #1;
    bvalid_at = {mid_bvalid, m_bvalid};
    for (int i = 0; i < 2; i++) begin
      if (clear_watch[i] && bvalid_at[i] && !previous_bvalid[i]) begin
        clear_time[i] = $realtime - 1.0 + 909.0;
        clear_watch[i] = 1'b0;
      end
    end
    previous_bvalid = bvalid_at;
  end

  // frame sync model

  logic [2:0] sync_history = '0;

  always @(posedge axil_clk) begin
    #1;
    if (axil_edge > 4 && n_frame_sync !== sync_history[0]) fail("north frame sync is not the south input two cycles late");
    if (frame_sync[0] && !sync_history[0] && !axil_rst[0]) model_sync_count[0]++;
    if (frame_sync[1] && !sync_history[1] && !axil_rst[1]) model_sync_count[1]++;
    if (axil_rst[0]) model_sync_count[0] = 16'd0;
    if (axil_rst[1]) model_sync_count[1] = 16'd0;
    sync_history = {sync_history[1:0], frame_sync_pin};
  end

  // bench steps

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge axil_clk);
      #2;
    end
  endtask

  task automatic wait_idle();
    int limit = 0;
    while ((write_queue.size() || read_queue.size() || w_pending.size() || b_expect.size() || r_expect.size()
            || aw_active || w_active || ar_active) && limit < 20000) begin
      tick();
      limit++;
    end
    if (limit >= 20000) fail("traffic did not finish");
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.response = model_write(address, data, strobe);
    request.check = 1'b1;
    write_queue.push_back(request);
  endtask

  task automatic read(logic [11:0] address);
    request_t request;
    logic [33:0] expected;
    expected = expect_read(address);
    request.address = address;
    request.data = expected[31:0];
    request.strobe = 4'h0;
    request.response = expected[33:32];
    request.check = 1'b1;
    read_queue.push_back(request);
  endtask

  task automatic read_all_local();
    for (int i = 0; i < 2; i++) begin
      for (int index = 0; index <= 11; index++) begin
        read({model_strap + 2'(i), 8'(index), 2'b00});
      end
    end
    wait_idle();
  endtask

  task automatic check_settings();
    for (int i = 0; i < 2; i++) begin
      if (enable[i] !== model_enable[i]) fail($sformatf("instance %0d enable output %b", i, enable[i]));
      if (peak_threshold[i] !== model_threshold[i]) fail($sformatf("instance %0d threshold output 0x%04h", i, peak_threshold[i]));
    end
  endtask

  task automatic counter_clear_trial(int i, logic [4:0] pattern, int hold);
    event_percent = 0;
    forced[i] = pattern;
    tick(3);
    clear_watch[i] = 1'b1;
    write({model_strap + 2'(i), 10'h028}, 32'h1, 4'h1);
    wait_idle();
    tick(hold);
    forced[i] = '0;
    tick(4);
    read_all_local();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model_axil_reset();
    model_clk_reset();

    // reset both domains
    tick(6);
    axil_reset_n = 1'b1;
    clk_reset_n = 1'b1;
    tick(14);
    if (mid_strap !== 2'd1 || n_strap !== 2'd2) fail("strap pipeline");
    if (!n_reset_n) fail("north reset still asserted");

    $display("step: reset values");
    read_all_local();
    check_settings();

    $display("step: settings and byte strobes");
    write(12'h008, 32'h0000ABCD);
    write(12'h408, 32'h00001357);
    wait_idle();
    read(12'h008);
    read(12'h408);
    write(12'h008, 32'hFFFF1234, 4'h1);
    write(12'h008, 32'hFFFF5600, 4'h2);
    write(12'h008, 32'h12345678, 4'hC);
    write(12'h408, 32'h0000FFFF, 4'h0);
    write(12'h004, 32'h00000000, 4'h2);
    write(12'h004, 32'hFFFFFFFE, 4'h1);
    write(12'h404, 32'h00000000);
    wait_idle();
    check_settings();
    read_all_local();
    write(12'h404, 32'h00000001);
    write(12'h000, 32'h0);
    write(12'h00C, 32'hFFFFFFFF);
    write(12'h010, 32'hFFFFFFFF);
    write(12'h024, 32'hFFFFFFFF);
    write(12'h009, 32'h00000077, 4'h1);
    wait_idle();
    read_all_local();
    check_settings();

    $display("step: unmapped offsets");
    write(12'h02C, 32'hFFFFFFFF);
    write(12'h7FC, 32'hFFFFFFFF);
    write(12'h200, 32'hFFFFFFFF);
    read(12'h02C);
    read(12'h3FC);
    read(12'h42C);
    read(12'h500);
    wait_idle();
    read_all_local();
    check_settings();

    $display("step: forwarded accesses with north stalls");
    north_ready_percent = 40;
    north_delay_max = 5;
    for (int k = 0; k < 16; k++) write({2'd2 + 2'(k % 2), 8'(k), 2'b00}, $urandom(), 4'(k));
    write(12'h9FC, 32'h1);
    write(12'hE04, 32'h1);
    wait_idle();
    for (int k = 0; k < 16; k++) read({2'd2 + 2'(k % 2), 8'(k), 2'b00});
    read(12'h9FC);
    read(12'hE04);
    wait_idle();

    $display("step: back-to-back traffic, random stalls");
    gap_percent = 0;
    ready_percent = 100;
    north_ready_percent = 100;
    north_delay_max = 0;
    begin
      int start_edge;
      int count = 60;
      start_edge = axil_edge;
      for (int k = 0; k < count; k++) read({2'(k % 4), 8'(k % 3), 2'b00});
      wait_idle();
      $display("back-to-back: %0d reads in %0d axil_clk cycles", count, axil_edge - start_edge);
    end
    gap_percent = 30;
    ready_percent = 60;
    north_ready_percent = 50;
    north_delay_max = 4;
    for (int k = 0; k < 200; k++) begin
      logic [1:0] target;
      target = 2'($urandom_range(3));
      // CONTROL is written in this stream, so it is not read here
      read({target, 8'($urandom_range(1) ? 0 : 2 + $urandom_range(10)), 2'b00});
      if (k % 2 == 0) write({2'd2 + 2'($urandom_range(1)), 8'h40 + 8'($urandom_range(15)), 2'b00}, $urandom(), 4'($urandom_range(15)));
      if (k % 7 == 0) write({2'($urandom_range(1)), 8'h01, 2'b00}, {31'd0, 1'($urandom_range(1))}, 4'hF);
    end
    wait_idle();
    for (int k = 0; k < 16; k++) begin
      read({2'd2, 8'h40 + 8'(k), 2'b00});
      read({2'd3, 8'h40 + 8'(k), 2'b00});
    end
    wait_idle();
    read_all_local();
    check_settings();

    $display("step: frame sync and its counters");
    for (int k = 0; k < 9; k++) begin
      frame_sync_pin = 1'b1;
      tick(1 + k % 3);
      frame_sync_pin = 1'b0;
      tick(2 + k % 2);
    end
    tick(6);
    read_all_local();

    $display("step: counter clear against events on both clk phases");
    gap_percent = 0;
    ready_percent = 100;
    event_percent = 50;
    tick(40);
    event_percent = 0;
    tick(4);
    read_all_local();
    counter_clear_trial(0, 5'b11111, 0);
    counter_clear_trial(0, 5'b10101, 3);
    counter_clear_trial(1, 5'b11111, 0);
    counter_clear_trial(1, 5'b01010, 1);
    for (int k = 0; k < 6; k++) begin
      event_percent = 50;
      clear_watch[k % 2] = 1'b1;
      write({model_strap + 2'(k % 2), 10'h028}, 32'h1, 4'h1);
      tick(k + 3);
      wait_idle();
      event_percent = 0;
      tick(4);
      read_all_local();
    end
    event_percent = 0;
    write(12'h028, 32'h0, 4'hF);
    write(12'h028, 32'h1, 4'hE);
    event_percent = 0;
    forced[0] = 5'b00001;
    tick(8);
    forced[0] = '0;
    tick(4);
    read_all_local();

    $display("step: counter wrap");
    forced[1] = 5'b11111;
    tick(32770);
    forced[1] = '0;
    tick(4);
    read_all_local();

    $display("step: clk reset alone");
    event_percent = 30;
    tick(10);
    clk_reset_n = 1'b0;
    tick(3);
    read(12'h010);
    read(12'h410);
    tick(6);
    event_percent = 0;
    wait_idle();
    clk_reset_n = 1'b1;
    tick(6);
    read_all_local();
    check_settings();

    $display("step: axil reset alone in mid-traffic");
    event_percent = 20;
    write(12'h004, 32'h0);
    write(12'h408, 32'h00007777);
    wait_idle();
    gap_percent = 0;
    ready_percent = 70;
    north_ready_percent = 10;
    north_delay_max = 12;
    for (int k = 0; k < 40; k++) begin
      read({2'($urandom_range(3)), 8'($urandom_range(2)), 2'b00});
      write({2'd2 + 2'($urandom_range(1)), 8'h60 + 8'($urandom_range(7)), 2'b00}, $urandom(), 4'hF);
    end
    tick(25);
    begin
      int low_edge;
      int high_edge;
      axil_reset_n = 1'b0;
      low_edge = axil_edge + 1;
      quiet_south_from = low_edge + 3;
      quiet_middle_from = low_edge + 3;
      quiet_south_to = 1000000;
      quiet_middle_to = 1000000;
      tick(3);
      flush = 1'b1;
      tick(8);
      model_axil_reset();
      event_percent = 0;
      north_ready_percent = 100;
      north_delay_max = 0;
      ready_percent = 100;
      // requests waiting at the ports when the reset ends
      read(12'h004);
      write(12'h408, 32'h0000ABCD);
      tick(3);
      aw_edge = -1;
      ar_edge = -1;
      mid_aw_edge = -1;
      axil_reset_n = 1'b1;
      high_edge = axil_edge + 1;
      quiet_south_to = high_edge + 3;
      quiet_middle_to = high_edge + 7;
      wait_idle();
      if (ar_edge != high_edge + 4) fail($sformatf("first read accepted at edge %0d, expected %0d", ar_edge, high_edge + 4));
      if (aw_edge != high_edge + 4) fail($sformatf("first write accepted at edge %0d, expected %0d", aw_edge, high_edge + 4));
      if (mid_aw_edge != high_edge + 8) fail($sformatf("forwarded write accepted at edge %0d, expected %0d", mid_aw_edge, high_edge + 8));
      read(12'h408);
      wait_idle();
    end
    tick(4);
    read_all_local();
    check_settings();
    for (int k = 0; k < 4; k++) read({2'd2 + 2'(k % 2), 8'(k), 2'b00});
    wait_idle();

    $display("step: axil reset with idle ports");
    // requests are presented one edge after the last edge that may still
    // complete a transfer, and again just before the reset ends
    begin
      int low_edge;
      int high_edge;
      wait_idle();
      tick(2);
      axil_reset_n = 1'b0;
      low_edge = axil_edge + 1;
      quiet_south_from = low_edge + 3;
      quiet_middle_from = low_edge + 3;
      quiet_south_to = 1000000;
      quiet_middle_to = 1000000;
      tick(2);
      model_axil_reset();
      read(12'h008);
      read(12'h408);
      write(12'h004, 32'h0);
      write(12'h404, 32'h0);
      tick(1);
      if (m_arvalid !== 1'b1 || m_awvalid !== 1'b1) fail("idle reset requests not presented");
      tick(6);
      aw_edge = -1;
      ar_edge = -1;
      mid_aw_edge = -1;
      axil_reset_n = 1'b1;
      high_edge = axil_edge + 1;
      quiet_south_to = high_edge + 3;
      quiet_middle_to = high_edge + 7;
      wait_idle();
      if (ar_edge != high_edge + 4) fail($sformatf("read after idle reset accepted at edge %0d, expected %0d", ar_edge, high_edge + 4));
      read(12'h004);
      read(12'h404);
      wait_idle();
      check_settings();
    end

    $display("step: straps 3 and 0");
    strap_pin = 2'd3;
    tick(4);
    model_strap = 2'd3;
    if (n_strap !== 2'd1) fail("strap wrap");
    read_all_local();
    read(12'h800);
    read(12'h404);
    wait_idle();

    tick(10);
    if (responses_r <= 300) fail("too few read responses");
    $display("column_slice_tb: %0d reads, %0d writes checked", responses_r, responses_b);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #400ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
