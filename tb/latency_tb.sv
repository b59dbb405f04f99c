// Gather latency without contention

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  wire core_clk_out;

  always #3.75 ref_clk = ~ref_clk;
  always #0.625 fab_clk = ~fab_clk;
  always #5.0 scan_clk = ~scan_clk;

  // ports
  logic noc_wr_valid = 1'b0;
  wire noc_wr_ready;
  logic [11:0] noc_wr_addr = '0;
  logic [255:0] noc_wr_data = '0;
  logic [7:0] noc_wr_scale = '0;
  logic tok_valid = 1'b0;
  wire tok_ready;
  logic [31:0] tok_data = '0;
  wire tile_valid;
  logic tile_ready = 1'b1;
  wire [1023:0] tile_data;
  wire [7:0] tile_exp;
  wire [3:0] tile_mask;
  wire tile_end;
  wire tile_last;
  wire [3:0] tile_error;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic [516:0] wt_in = '0;
  wire [516:0] wt_out;
  wire [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  bootes_agu dut (
    .ref_clk       (ref_clk),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .core_clk_out  (core_clk_out),
    .noc_wr_valid  (noc_wr_valid),
    .noc_wr_ready  (noc_wr_ready),
    .noc_wr_addr   (noc_wr_addr),
    .noc_wr_data   (noc_wr_data),
    .noc_wr_scale  (noc_wr_scale),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_data      (tok_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data),
    .tile_exp      (tile_exp),
    .tile_mask     (tile_mask),
    .tile_end      (tile_end),
    .tile_last     (tile_last),
    .tile_error    (tile_error),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .wt_in         (wt_in),
    .wt_out        (wt_out),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // element scheduler's issue register, slice s at [s]
  wire [3:0] issue_valid = dut.u_gather.u_elem_sched.rd_valid;
  wire [7:0] issue_bank = dut.u_gather.u_elem_sched.rd_bank;
  wire [31:0] issue_row = dut.u_gather.u_elem_sched.rd_row;
  wire [31:0] issue_tag = dut.u_gather.u_elem_sched.rd_tag;

  // Element i of block A is 448 or 10 by bit (i mod 6) of A. With one scale for every block
  // and the default bias these rescale to 112 and 2.
  function automatic logic [255:0] block_elements(input int addr);
    logic [255:0] data;
    for (int element = 0; element < 32; element++) begin
      data[8*element +: 8] = ((addr >> (element % 6)) & 1) ? 8'h7E : 8'h52;
    end
    return data;
  endfunction

  function automatic logic [255:0] block_rescaled(input int addr);
    logic [255:0] data;
    for (int element = 0; element < 32; element++) begin
      data[8*element +: 8] = ((addr >> (element % 6)) & 1) ? 8'h70 : 8'h02;
    end
    return data;
  endfunction

  // count core clock edges
  int edge_count = 0;

  always @(posedge core_clk_out) begin
    edge_count++;
  end

  // issued blocks not yet seen at the port
  int pending_addr [$];
  int pending_tag [$];
  int pending_edge [$];
  int delivered = 0;
  int mismatches = 0;
  int latency_max = 0;
  bit measuring = 1'b0;

  // Sample mid-cycle: a register loaded at edge n shows from edge n to edge n+1.
  always @(negedge core_clk_out) begin
    if (measuring) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (issue_valid[slice] === 1'b1) begin
          int addr;
          addr = {issue_row[8*slice +: 8], issue_bank[2*slice +: 2], 2'(slice)};
          pending_addr.push_back(addr);
          pending_tag.push_back(issue_tag[8*slice +: 8]);
          pending_edge.push_back(edge_count);
        end
      end

      // tile_ready is high, so every cycle with tile_valid shows a new beat
      if (tile_valid === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (tile_mask[lane] === 1'b1) begin
            int found;
            int latency;
            found = -1;
            foreach (pending_tag[index]) begin
              if ((found < 0) && ((pending_tag[index] % 4) == lane)) begin
                found = index;
              end
            end
            if (found < 0) begin
              $display("[%0.3f ns] lane %0d at edge %0d has no issued block", $realtime, lane, edge_count);
              mismatches++;
            end else begin
              latency = edge_count - pending_edge[found];
              $display("block 0x%03h slice %0d tag %0d lane %0d: issue edge %0d, port edge %0d, latency %0d",
                       12'(pending_addr[found]), pending_addr[found] % 4, pending_tag[found], lane,
                       pending_edge[found], edge_count, latency);
              if (tile_data[256*lane +: 256] !== block_rescaled(pending_addr[found])) begin
                $display("[%0.3f ns] lane %0d does not carry block 0x%03h", $realtime, lane, 12'(pending_addr[found]));
                mismatches++;
              end
              if (latency > latency_max) begin
                latency_max = latency;
              end
              delivered++;
              pending_addr.delete(found);
              pending_tag.delete(found);
              pending_edge.delete(found);
            end
          end
        end
      end
    end
  end

  // AHB-Lite single write
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int waits = 0; (ahb_hreadyout !== 1'b1) && (waits < 200); waits++) begin
      @(negedge fab_clk);
    end
    $display("[%0.3f ns] AHB write 0x%03h = 0x%08h, hresp %b", $realtime, addr, data, ahb_hresp);
    if (ahb_hresp !== 1'b0) begin
      $display("LATENCY FAIL AHB write 0x%03h ended with ERROR", addr);
      $finish;
    end
  endtask

  // AHB-Lite single read
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int waits = 0; (ahb_hreadyout !== 1'b1) && (waits < 200); waits++) begin
      @(negedge fab_clk);
    end
    data = ahb_hrdata;
  endtask

  // one NoC write, held until taken
  task automatic noc_write(input int addr);
    @(negedge core_clk_out);
    noc_wr_valid = 1'b1;
    noc_wr_addr = 12'(addr);
    noc_wr_data = block_elements(addr);
    noc_wr_scale = 8'd127;
    while (noc_wr_ready !== 1'b1) begin
      @(negedge core_clk_out);
    end
    @(negedge core_clk_out);
    noc_wr_valid = 1'b0;
  endtask

  // a list of one entry, held until taken, then drained
  task automatic single_list(input int token, input int first, input int count);
    int target;
    int cycles;
    target = delivered + count;
    $display("[%0.3f ns] list of blocks 0x%03h to 0x%03h", $realtime, 12'(8 * token + first),
             12'(8 * token + first + count - 1));
    @(negedge core_clk_out);
    tok_valid = 1'b1;
    tok_data = {1'b1, 5'b0, 7'(count - 1), 7'(first), 12'(token)};
    while (tok_ready !== 1'b1) begin
      @(negedge core_clk_out);
    end
    @(negedge core_clk_out);
    tok_valid = 1'b0;
    cycles = 0;
    while ((delivered < target) && (cycles < 200)) begin
      @(negedge core_clk_out);
      cycles++;
    end
    repeat (16) @(negedge core_clk_out);
  endtask

  // end a run that hangs
  initial begin
    #5000.0;
    $display("LATENCY FAIL run did not finish by %0.0f ns", $realtime);
    $finish;
  end

  int expected = 0;

  initial begin
    #1.0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #40.0;
    // The core reset first and the fabric reset once the PLL runs, so that
    // the core side's synchronizers are known when the fabric side leaves
    // reset. In a four-state simulation, the register crossing's epoch
    // loop otherwise stays unknown after a release of both resets
    // together, and CORE_READY never rises (README, Open); the sign-off
    // bench, two-state, brings the unit up that way.
    core_rst_n = 1'b1;
    repeat (16) @(posedge core_clk_out);
    fab_rst_n = 1'b1;
    wait (dut.core_rst_async_n === 1'b1);
    repeat (8) @(posedge core_clk_out);
    $display("[%0.3f ns] core domain out of reset", $realtime);
    // software waits for PLL_STATUS.CORE_READY before a core register access
    // (interface, Register map)
    begin
      logic [31:0] status;
      int polls;
      status = '0;
      for (polls = 0; (status[1] !== 1'b1) && (polls < 64); polls++) begin
        reg_read(12'h008, status);
      end
      if (status[1] !== 1'b1) begin
        $display("LATENCY FAIL PLL_STATUS shows no CORE_READY after %0d reads", polls);
        $finish;
      end
      $display("[%0.3f ns] PLL_STATUS 0x%08h after %0d reads", $realtime, status, polls);
    end

    // eight blocks per token, one scale for every block
    reg_write(12'h100, 32'h0000_0E03);
    $display("[%0.3f ns] NoC writes to blocks 0x000 to 0x03f", $realtime);
    for (int addr = 0; addr < 64; addr++) begin
      noc_write(addr);
    end
    repeat (8) @(negedge core_clk_out);

    // one list at a time, each alone in the unit
    measuring = 1'b1;
    single_list(0, 0, 1);
    single_list(1, 1, 1);
    single_list(2, 2, 1);
    single_list(3, 3, 1);
    single_list(4, 0, 4);
    single_list(5, 0, 8);
    single_list(6, 3, 3);
    expected = 1 + 1 + 1 + 1 + 4 + 8 + 3;

    $display("FIGURE gather_latency_blocks %0d of %0d", delivered, expected);
    $display("FIGURE gather_latency_max %0d", latency_max);
    if ((delivered != expected) || (pending_addr.size() != 0)) begin
      $display("LATENCY FAIL %0d of %0d blocks reached the port, %0d issued blocks unseen", delivered, expected,
               pending_addr.size());
    end else if (mismatches != 0) begin
      $display("LATENCY FAIL %0d lanes without their block", mismatches);
    end else begin
      $display("LATENCY DONE");
    end
    $finish;
  end

endmodule
