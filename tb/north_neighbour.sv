module north_neighbour (
  input  logic        axil_clk,
  input  logic        drive_clk,
  input  logic        reset_n,
  input  logic        stall,
  input  logic        checking,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOG_DEPTH = 256;

  logic [11:0] write_address [LOG_DEPTH];
  logic [31:0] write_data [LOG_DEPTH];
  logic [3:0]  write_strobe [LOG_DEPTH];
  logic [11:0] read_address [LOG_DEPTH];
  int write_count = 0;
  int read_count = 0;
  int protocol_errors = 0;

  logic        address_held = 0;
  logic [11:0] held_address = 0;
  logic        data_held = 0;
  logic [31:0] held_data = 0;
  logic [3:0]  held_strobe = 0;
  int          write_delay = 0;
  logic        write_pending = 0;
  logic        read_pending = 0;
  logic [11:0] pending_read_address = 0;
  int          read_delay = 0;
  logic [15:0] random_state = 16'h4A3B;
  // Until the first reset has acted, the macro's column-bus outputs and
  // reset_n (its north_axil_reset_n) hold their power-up values, which may
  // include a low of up to three edges. The first reset is the first low of
  // at least four edges, the shortest the interface specification allows
  // (Resets). Until it, the neighbour stays in reset, counts no transfer and
  // checks no master rule.
  int          reset_low_edges = 0;
  logic        reset_seen = 0;

  logic        next_awready = 0;
  logic        next_wready = 0;
  logic        next_bvalid = 0;
  logic [1:0]  next_bresp = 0;
  logic        next_arready = 0;
  logic        next_rvalid = 0;
  logic [31:0] next_rdata = 0;
  logic [1:0]  next_rresp = 0;

  logic        previous_awvalid = 0;
  logic        previous_awready = 0;
  logic [11:0] previous_awaddr = 0;
  logic        previous_wvalid = 0;
  logic        previous_wready = 0;
  logic [31:0] previous_wdata = 0;
  logic [3:0]  previous_wstrb = 0;
  logic        previous_arvalid = 0;
  logic        previous_arready = 0;
  logic [11:0] previous_araddr = 0;

  initial begin
    awready = 0;
    wready = 0;
    bresp = 0;
    bvalid = 0;
    arready = 0;
    rdata = 0;
    rresp = 0;
    rvalid = 0;
    for (int i = 0; i < LOG_DEPTH; i++) begin
      write_address[i] = 0;
      write_data[i] = 0;
      write_strobe[i] = 0;
      read_address[i] = 0;
    end
  end

  function automatic logic [31:0] read_value(input logic [11:0] address);
    return {8'h6E, address, address};
  endfunction

  function automatic logic [1:0] response_of(input logic [11:0] address);
    return address[9:2] == 8'hEE ? 2'b10 : 2'b00;
  endfunction

  task automatic complain(input string text);
    protocol_errors++;
    if (protocol_errors <= 10)
      $display("BENCH FAIL north neighbour at %0t ps: %s", $time / 1ps, text);
  endtask

  function automatic logic random_bit();
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    return random_state[0] | random_state[3];
  endfunction

  function automatic int random_delay();
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    return stall ? int'(random_state[2:0]) : 0;
  endfunction

  always begin
    @(posedge axil_clk);
    if (!reset_seen) begin
      reset_low_edges = !reset_n ? reset_low_edges + 1 : 0;
      reset_seen = reset_low_edges >= 4;
    end

    // master rules
    if (checking && reset_n && reset_seen) begin
      if (previous_awvalid && !previous_awready && (!awvalid || awaddr != previous_awaddr))
        complain("awvalid or awaddr changed before awready");
      if (previous_wvalid && !previous_wready && (!wvalid || wdata != previous_wdata || wstrb != previous_wstrb))
        complain("wvalid, wdata or wstrb changed before wready");
      if (previous_arvalid && !previous_arready && (!arvalid || araddr != previous_araddr))
        complain("arvalid or araddr changed before arready");
      if (bvalid && !bready)
        complain("bready low while a forwarded write waits for its response");
      if (rvalid && !rready)
        complain("rready low while a forwarded read waits for its response");
    end
    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_awaddr = awaddr;
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_wdata = wdata;
    previous_wstrb = wstrb;
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_araddr = araddr;

    if (!reset_n || !reset_seen) begin
      address_held = 0;
      data_held = 0;
      write_pending = 0;
      read_pending = 0;
      next_awready = 0;
      next_wready = 0;
      next_bvalid = 0;
      next_arready = 0;
      next_rvalid = 0;
    end else begin

      // write channel
      if (awvalid && awready) begin
        address_held = 1;
        held_address = awaddr;
      end
      if (wvalid && wready) begin
        data_held = 1;
        held_data = wdata;
        held_strobe = wstrb;
      end
      if (bvalid && bready) begin
        next_bvalid = 0;
        address_held = 0;
        data_held = 0;
        write_pending = 0;
      end
      if (address_held && data_held && !write_pending) begin
        write_address[write_count % LOG_DEPTH] = held_address;
        write_data[write_count % LOG_DEPTH] = held_data;
        write_strobe[write_count % LOG_DEPTH] = held_strobe;
        write_count++;
        write_pending = 1;
        write_delay = random_delay();
      end
      if (write_pending && !next_bvalid) begin
        if (write_delay == 0) begin
          next_bvalid = 1;
          next_bresp = response_of(held_address);
        end else begin
          write_delay--;
        end
      end
      next_awready = !address_held && (!stall || random_bit());
      next_wready = !data_held && (!stall || random_bit());

      // read channel
      if (rvalid && rready) begin
        next_rvalid = 0;
        read_pending = 0;
      end
      if (arvalid && arready) begin
        read_address[read_count % LOG_DEPTH] = araddr;
        read_count++;
        read_pending = 1;
        pending_read_address = araddr;
        read_delay = random_delay();
      end
      if (read_pending && !next_rvalid) begin
        if (read_delay == 0) begin
          next_rvalid = 1;
          next_rdata = read_value(pending_read_address);
          next_rresp = response_of(pending_read_address);
        end else begin
          read_delay--;
        end
      end
      next_arready = !read_pending && (!stall || random_bit());
    end

    // outputs away from the edge
    @(negedge drive_clk);
    awready = next_awready;
    wready = next_wready;
    bvalid = next_bvalid;
    bresp = next_bresp;
    arready = next_arready;
    rvalid = next_rvalid;
    rdata = next_rdata;
    rresp = next_rresp;
  end

endmodule
