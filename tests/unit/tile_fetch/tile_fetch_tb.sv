`timescale 1ns/1ps

module tile_fetch_tb #(
  parameter int LANES = 1
);

  localparam int LATENCY = 5 + 2 * LANES;
  localparam int LATENCY_LIMIT = 9;
  localparam int TILE_CYCLES = 1024 / LANES;
  localparam int MAX_REQUESTS = 64;
  localparam int MAX_READS = 8192;
  localparam int MAX_BEATS = 65536;
  localparam int IDLE = 0;
  localparam int CHAIN = 1;
  localparam int LATE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #0.455;
    clk = 1'b1;
    #0.454;
    clk = 1'b0;
  end

  // dut
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [1:0]             req_level = '0;
  logic [6:0]             req_x = '0;
  logic [6:0]             req_y = '0;
  logic                   req_set = 1'b0;
  logic [2:0]             req_pass = '0;
  logic [1:0][2:0]        bank_ce;
  logic [1:0][2:0][7:0]   bank_addr;
  logic [1:0][2:0][255:0] bank_rdata;
  logic                   s_valid;
  logic                   s_row_start;
  logic                   s_last;
  logic [4:0]             s_row;
  logic [2:0]             s_pass;
  logic [LANES-1:0][15:0] s_sample;
  logic [5:0]             ce_flat;
  logic [47:0]            addr_flat;

  assign ce_flat = bank_ce;
  assign addr_flat = bank_addr;

  tile_fetch #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_level   (req_level),
    .req_x       (req_x),
    .req_y       (req_y),
    .req_set     (req_set),
    .req_pass    (req_pass),
    .bank_ce     (bank_ce),
    .bank_addr   (bank_addr),
    .bank_rdata  (bank_rdata),
    .s_valid     (s_valid),
    .s_row_start (s_row_start),
    .s_last      (s_last),
    .s_row       (s_row),
    .s_pass      (s_pass),
    .s_sample    (s_sample)
  );

  // pyramid banks, written by the testbench before the fetch runs
  logic         fill_active = 1'b0;
  logic [10:0]  fill_index = '0;
  logic [255:0] fill_data = '0;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      logic       selected;
      logic       ce;
      logic [7:0] addr;

      assign selected = fill_index[10:8] == 3'(3 * set + bank);
      assign ce = fill_active ? selected : bank_ce[set][bank];
      assign addr = fill_active ? fill_index[7:0] : bank_addr[set][bank];

      pyramid_ram u_bank (
        .clk   (clk),
        .ce    (ce),
        .we    (fill_active),
        .addr  (addr),
        .wdata (fill_data),
        .rdata (bank_rdata[set][bank])
      );
    end
  end

  // expectations
  logic [255:0] images [1536];
  logic [87:0]  requests [MAX_REQUESTS];
  logic [11:0]  reads [MAX_READS];
  logic [41:0]  beats [MAX_BEATS];
  int           request_count;
  int           read_count;
  int           beat_count;

  function automatic int field(input int index, input int low, input int width);
    return int'((requests[index] >> low) & ((88'd1 << width) - 88'd1));
  endfunction

  function automatic int request_mode(input int index);
    return field(index, 84, 4);
  endfunction

  function automatic int first_read(input int index);
    return field(index, 20, 20);
  endfunction

  function automatic int first_beat(input int index);
    return field(index, 40, 20);
  endfunction

  // checker state
  int  cycle = 0;
  int  errors = 0;
  int  accepted = 0;
  int  accept_cycle [MAX_REQUESTS];
  int  read_index = 0;
  int  beat_index = 0;
  int  tile = 0;
  int  last_valid_cycle = -10;
  int  latency_seen [MAX_REQUESTS];
  int  latency_worst = 0;
  logic rst_q = 1'b0;
  logic reset_seen = 1'b0;
  logic skip_tile = 1'b0;

  task automatic miss(input string text);
    errors++;
    if (errors <= 20) begin
      $display("MISS cycle %0d: %s", cycle, text);
    end
  endtask

  // outputs are judged from the first edge after the reset has acted
  always @(posedge clk) begin
    cycle++;
    if (!reset_seen) begin
      reset_seen = rst;
      rst_q = rst;
    end else begin
      check_edge();
    end
  end

  task automatic check_edge();
    logic first_in_cycle;

    if (rst_q && req_ready) begin
      miss("req_ready high in reset");
    end

    if (req_valid && req_ready) begin
      accept_cycle[accepted] = cycle;
      accepted++;
    end

    // reads, in bank order within a cycle
    first_in_cycle = 1'b1;
    for (int frame_set = 0; frame_set < 2; frame_set++) begin
      for (int bank_number = 0; bank_number < 3; bank_number++) begin
        if (ce_flat[3 * frame_set + bank_number] && !fill_active) begin
          if (rst_q) begin
            miss($sformatf("read of set %0d bank %0d in reset", frame_set, bank_number));
          end else if (read_index >= read_count || read_index >= first_read(accepted)) begin
            miss($sformatf("read of set %0d bank %0d address %0d not requested", frame_set, bank_number, addr_flat[8 * (3 * frame_set + bank_number) +: 8]));
          end else if (reads[read_index] != {first_in_cycle, 1'(frame_set), 2'(bank_number), addr_flat[8 * (3 * frame_set + bank_number) +: 8]}) begin
            miss($sformatf("read %0d: set %0d bank %0d address %0d first %0d, expected %h", read_index, frame_set, bank_number, addr_flat[8 * (3 * frame_set + bank_number) +: 8], first_in_cycle, reads[read_index]));
            read_index++;
          end else begin
            read_index++;
          end
          first_in_cycle = 1'b0;
        end
      end
    end

    // windowed samples
    if (s_valid) begin
      while (tile < request_count && beat_index >= first_beat(tile + 1)) begin
        tile++;
      end
      if (beat_index >= beat_count || tile >= accepted) begin
        miss("sample with no request outstanding");
      end else begin
        if (beat_index == first_beat(tile)) begin
          if (request_mode(tile) == CHAIN) begin
            if (last_valid_cycle != cycle - 1) begin
              miss($sformatf("tile %0d does not follow the previous tile without a gap", tile));
            end
          end else begin
            latency_seen[tile] = cycle - accept_cycle[tile] - 1;
            if (latency_seen[tile] > latency_worst) begin
              latency_worst = latency_seen[tile];
            end
            if (latency_seen[tile] != LATENCY || latency_seen[tile] > LATENCY_LIMIT) begin
              miss($sformatf("tile %0d latency %0d, expected %0d", tile, latency_seen[tile], LATENCY));
            end
          end
        end else if (last_valid_cycle != cycle - 1) begin
          miss($sformatf("gap inside tile %0d", tile));
        end
        if ({s_last, s_row_start, s_pass, s_row, 32'(s_sample)} != beats[beat_index]) begin
          miss($sformatf("beat %0d (tile %0d): last %0d start %0d pass %0d row %0d samples %h, expected %h", beat_index, tile, s_last, s_row_start, s_pass, s_row, s_sample, beats[beat_index]));
        end
        beat_index++;
      end
      last_valid_cycle = cycle;
    end

    // a reset abandons the tile that is streaming
    if (skip_tile) begin
      beat_index = first_beat(accepted);
      read_index = first_read(accepted);
      skip_tile = 1'b0;
    end

    rst_q = rst;
  endtask

  // stimulus
  int   file;
  int   scanned;
  string cases;

  task automatic wait_drained();
    while (beat_index < first_beat(accepted) || read_index < first_read(accepted)) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("FAIL: no +cases=DIRECTORY");
      $fatal(1);
    end
    file = $fopen({cases, "/counts.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot read %s/counts.txt", cases);
      $fatal(1);
    end
    scanned = $fscanf(file, "%d %d %d", request_count, read_count, beat_count);
    $fclose(file);
    if (scanned != 3 || request_count >= MAX_REQUESTS || read_count > MAX_READS || beat_count > MAX_BEATS) begin
      $display("FAIL: bad counts in %s", cases);
      $fatal(1);
    end
    $readmemh({cases, "/banks.hex"}, images);
    $readmemh({cases, "/requests.hex"}, requests, 0, request_count);
    $readmemh({cases, "/reads.hex"}, reads, 0, read_count - 1);
    $readmemh({cases, "/beats.hex"}, beats, 0, beat_count - 1);

    // fill the banks while the fetch is in reset
    @(negedge clk);
    fill_active = 1'b1;
    for (int i = 0; i < 1536; i++) begin
      fill_index = 11'((i / 256) * 256 + i % 256);
      fill_data = images[i];
      @(negedge clk);
    end
    fill_active = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < request_count; index++) begin
      int mode;
      int delay;
      int reset_after;
      int issued;
      mode = request_mode(index);
      delay = field(index, 72, 12);
      reset_after = field(index, 60, 12);
      if (mode == IDLE) begin
        wait_drained();
      end else begin
        while (cycle < accept_cycle[index - 1] + delay - 1) begin
          @(negedge clk);
        end
      end
      req_valid = 1'b1;
      req_pass = 3'(field(index, 0, 3));
      req_set = 1'(field(index, 3, 1));
      req_y = 7'(field(index, 4, 7));
      req_x = 7'(field(index, 11, 7));
      req_level = 2'(field(index, 18, 2));
      issued = accepted;
      while (accepted == issued) begin
        @(negedge clk);
      end
      req_valid = 1'b0;
      if (reset_after != 0) begin
        while (cycle < accept_cycle[index] + reset_after) begin
          @(negedge clk);
        end
        rst = 1'b1;
        skip_tile = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    end
    wait_drained();
    repeat (20) @(negedge clk);

    if (read_index != read_count) begin
      miss($sformatf("%0d of %0d reads seen", read_index, read_count));
    end
    if (beat_index != beat_count) begin
      miss($sformatf("%0d of %0d samples seen", beat_index, beat_count));
    end
    $display("LANES %0d: %0d requests, %0d reads, %0d sample beats, latency %0d cycles (limit %0d)", LANES, request_count, read_index, beat_index, latency_worst, LATENCY_LIMIT);
    if (errors != 0) begin
      $display("FAIL: %0d misses", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL: watchdog at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
