module column_slice (
  input  logic        axil_clk,
  input  logic        test_mode,

  input  logic [11:0] south_axil_awaddr,
  input  logic        south_axil_awvalid,
  output logic        south_axil_awready,
  input  logic [31:0] south_axil_wdata,
  input  logic [3:0]  south_axil_wstrb,
  input  logic        south_axil_wvalid,
  output logic        south_axil_wready,
  output logic [1:0]  south_axil_bresp,
  output logic        south_axil_bvalid,
  input  logic        south_axil_bready,
  input  logic [11:0] south_axil_araddr,
  input  logic        south_axil_arvalid,
  output logic        south_axil_arready,
  output logic [31:0] south_axil_rdata,
  output logic [1:0]  south_axil_rresp,
  output logic        south_axil_rvalid,
  input  logic        south_axil_rready,
  input  logic        south_axil_reset_n,
  input  logic        south_frame_sync,
  input  logic [1:0]  south_strap,

  output logic [11:0] north_axil_awaddr,
  output logic        north_axil_awvalid,
  input  logic        north_axil_awready,
  output logic [31:0] north_axil_wdata,
  output logic [3:0]  north_axil_wstrb,
  output logic        north_axil_wvalid,
  input  logic        north_axil_wready,
  input  logic [1:0]  north_axil_bresp,
  input  logic        north_axil_bvalid,
  output logic        north_axil_bready,
  output logic [11:0] north_axil_araddr,
  output logic        north_axil_arvalid,
  input  logic        north_axil_arready,
  input  logic [31:0] north_axil_rdata,
  input  logic [1:0]  north_axil_rresp,
  input  logic        north_axil_rvalid,
  output logic        north_axil_rready,
  output logic        north_axil_reset_n,
  output logic        north_frame_sync,
  output logic [1:0]  north_strap,

  output logic        axil_rst,
  output logic [1:0]  instance_number,
  output logic        frame_sync,

  output logic        local_write,
  output logic [9:0]  local_write_address,
  output logic [31:0] local_write_data,
  output logic [3:0]  local_write_strobe,
  input  logic        local_write_error,
  output logic        local_read,
  output logic [9:0]  local_read_address,
  input  logic [31:0] local_read_data,
  input  logic        local_read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // reset, strap and frame sync

  logic rst_port;
  logic rst;
  logic handshake_clear;

  reset_sync u_reset_sync (
    .clk       (axil_clk),
    .reset_n   (south_axil_reset_n),
    .test_mode (test_mode),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  assign handshake_clear = rst_port | rst;
  assign axil_rst = rst;

  logic       north_reset_n_q;
  logic [1:0] strap_q;
  logic [1:0] north_strap_q;
  logic       frame_sync_q;

  always_ff @(posedge axil_clk) begin
    north_reset_n_q <= ~rst;
    strap_q <= south_strap;
    north_strap_q <= strap_q + 2'd1;
    frame_sync_q <= south_frame_sync;
  end

  assign north_axil_reset_n = north_reset_n_q;
  assign north_strap = north_strap_q;
  assign north_frame_sync = frame_sync_q;
  assign instance_number = strap_q;
  assign frame_sync = frame_sync_q;

  // south write request registers

  logic        south_awready_q;
  logic        south_wready_q;
  logic        aw_held;
  logic        w_held;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_done;

  assign write_done = south_axil_bvalid & south_axil_bready;
  assign aw_held_next = south_awready_q ? south_axil_awvalid : aw_held & ~write_done;
  assign w_held_next = south_wready_q ? south_axil_wvalid : w_held & ~write_done;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (handshake_clear) begin
      south_awready_q <= 1'b0;
      south_wready_q <= 1'b0;
    end else begin
      south_awready_q <= ~aw_held_next;
      south_wready_q <= ~w_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (south_awready_q) begin
      aw_address <= south_axil_awaddr;
    end
    if (south_wready_q) begin
      w_data <= south_axil_wdata;
      w_strobe <= south_axil_wstrb;
    end
  end

  assign south_axil_awready = south_awready_q;
  assign south_axil_wready = south_wready_q;

  // south read request registers

  logic        south_arready_q;
  logic        ar_held;
  logic [11:0] ar_address;
  logic        ar_held_next;
  logic        read_done;

  assign read_done = south_axil_rvalid & south_axil_rready;
  assign ar_held_next = south_arready_q ? south_axil_arvalid : ar_held & ~read_done;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (handshake_clear) begin
      south_arready_q <= 1'b0;
    end else begin
      south_arready_q <= ~ar_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (south_arready_q) begin
      ar_address <= south_axil_araddr;
    end
  end

  assign south_axil_arready = south_arready_q;

  // decode and issue

  logic write_issued;
  logic read_issued;
  logic issue_write;
  logic issue_read;
  logic write_is_local;
  logic read_is_local;
  logic local_write_q;
  logic local_read_q;
  logic local_read_wait_q;

  assign issue_write = aw_held & w_held & ~write_issued;
  assign issue_read = ar_held & ~read_issued;
  assign write_is_local = aw_address[11:10] == strap_q;
  assign read_is_local = ar_address[11:10] == strap_q;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      write_issued <= 1'b0;
      read_issued <= 1'b0;
      local_write_q <= 1'b0;
      local_read_q <= 1'b0;
      local_read_wait_q <= 1'b0;
    end else begin
      write_issued <= (write_issued | issue_write) & ~write_done;
      read_issued <= (read_issued | issue_read) & ~read_done;
      local_write_q <= issue_write & write_is_local;
      local_read_q <= issue_read & read_is_local;
      local_read_wait_q <= local_read_q;
    end
  end

  assign local_write = local_write_q;
  assign local_write_address = aw_address[9:0];
  assign local_write_data = w_data;
  assign local_write_strobe = w_strobe;
  assign local_read = local_read_q;
  assign local_read_address = ar_address[9:0];

  // north master registers

  logic        north_awvalid_q;
  logic        north_wvalid_q;
  logic        north_bready_q;
  logic        north_arvalid_q;
  logic        north_rready_q;
  logic [11:0] north_awaddr_q;
  logic [31:0] north_wdata_q;
  logic [3:0]  north_wstrb_q;
  logic [11:0] north_araddr_q;
  logic        issue_write_north;
  logic        issue_read_north;

  assign issue_write_north = issue_write & ~write_is_local;
  assign issue_read_north = issue_read & ~read_is_local;

  always_ff @(posedge axil_clk) begin
    if (handshake_clear) begin
      north_awvalid_q <= 1'b0;
      north_wvalid_q <= 1'b0;
      north_bready_q <= 1'b0;
      north_arvalid_q <= 1'b0;
      north_rready_q <= 1'b0;
    end else begin
      north_awvalid_q <= issue_write_north | north_awvalid_q & ~north_axil_awready;
      north_wvalid_q <= issue_write_north | north_wvalid_q & ~north_axil_wready;
      north_bready_q <= issue_write_north | north_bready_q & ~north_axil_bvalid;
      north_arvalid_q <= issue_read_north | north_arvalid_q & ~north_axil_arready;
      north_rready_q <= issue_read_north | north_rready_q & ~north_axil_rvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (issue_write_north) begin
      north_awaddr_q <= aw_address;
      north_wdata_q <= w_data;
      north_wstrb_q <= w_strobe;
    end
    if (issue_read_north) begin
      north_araddr_q <= ar_address;
    end
  end

  assign north_axil_awaddr = north_awaddr_q;
  assign north_axil_awvalid = north_awvalid_q;
  assign north_axil_wdata = north_wdata_q;
  assign north_axil_wstrb = north_wstrb_q;
  assign north_axil_wvalid = north_wvalid_q;
  assign north_axil_bready = north_bready_q;
  assign north_axil_araddr = north_araddr_q;
  assign north_axil_arvalid = north_arvalid_q;
  assign north_axil_rready = north_rready_q;

  // north response registers

  logic        north_b_taken;
  logic        north_r_taken;
  logic [1:0]  north_bresp_q;
  logic [31:0] north_rdata_q;
  logic [1:0]  north_rresp_q;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      north_b_taken <= 1'b0;
      north_r_taken <= 1'b0;
    end else begin
      north_b_taken <= north_bready_q & north_axil_bvalid;
      north_r_taken <= north_rready_q & north_axil_rvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (north_bready_q) begin
      north_bresp_q <= north_axil_bresp;
    end
    if (north_rready_q) begin
      north_rdata_q <= north_axil_rdata;
      north_rresp_q <= north_axil_rresp;
    end
  end

  // south response registers

  logic        south_bvalid_q;
  logic        south_rvalid_q;
  logic [1:0]  south_bresp_q;
  logic [31:0] south_rdata_q;
  logic [1:0]  south_rresp_q;

  always_ff @(posedge axil_clk) begin
    if (handshake_clear) begin
      south_bvalid_q <= 1'b0;
      south_rvalid_q <= 1'b0;
    end else begin
      south_bvalid_q <= north_b_taken | local_write_q | south_bvalid_q & ~south_axil_bready;
      south_rvalid_q <= north_r_taken | local_read_wait_q | south_rvalid_q & ~south_axil_rready;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      south_bresp_q <= OKAY;
      south_rresp_q <= OKAY;
    end else begin
      if (north_b_taken) begin
        south_bresp_q <= north_bresp_q;
      end else if (local_write_q) begin
        south_bresp_q <= local_write_error ? SLVERR : OKAY;
      end
      if (north_r_taken) begin
        south_rresp_q <= north_rresp_q;
      end else if (local_read_wait_q) begin
        south_rresp_q <= local_read_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (north_r_taken) begin
      south_rdata_q <= north_rdata_q;
    end else if (local_read_wait_q) begin
      south_rdata_q <= local_read_data;
    end
  end

  assign south_axil_bresp = south_bresp_q;
  assign south_axil_bvalid = south_bvalid_q;
  assign south_axil_rdata = south_rdata_q;
  assign south_axil_rresp = south_rresp_q;
  assign south_axil_rvalid = south_rvalid_q;

endmodule
