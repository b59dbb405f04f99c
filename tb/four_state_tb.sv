// Four-state check of the outputs after reset

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import agu_pll_pkg::*;

  localparam int CORE_CYCLES = 1500;
  localparam int WAIT_LIMIT = 400;
  localparam int PORTS = 11;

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
  logic tile_ready = 1'b0;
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

  // Judged ports and their kind. The data buses tile_data, tile_exp, ahb_hrdata and wt_out
  // are left out. The beat flags are judged only while tile_valid is high, because the
  // interface gives them no meaning otherwise.
  typedef enum int {
    NOC_WR_READY, TOK_READY, TILE_VALID, TILE_MASK, TILE_END, TILE_LAST, TILE_ERROR,
    AHB_HREADYOUT, AHB_HRESP, CORE_CLK_OUT, SCAN_OUT
  } port_index;

  string port_name [PORTS] = '{"noc_wr_ready", "tok_ready", "tile_valid", "tile_mask", "tile_end",
                               "tile_last", "tile_error", "ahb_hreadyout", "ahb_hresp", "core_clk_out",
                               "scan_out"};
  string port_kind [PORTS] = '{"handshake", "handshake", "handshake", "beat flag", "beat flag",
                               "beat flag", "beat flag", "AHB response", "AHB response", "clock",
                               "scan, tied low"};
  int port_width [PORTS] = '{1, 1, 1, 4, 1, 1, 4, 1, 1, 1, 16};
  int port_samples [PORTS];
  int port_unknown [PORTS];
  int scan_out_samples = 0;
  int scan_out_unknown = 0;

  // Slice partition outputs. The slice states dr_valid, sc_ret_valid and st_* low after
  // reset, and sc_ret_ok, sc_ret_tile and dr_error qualified by their valid.
  localparam int SLICE_OUTPUTS = 11;

  string slice_output_name [SLICE_OUTPUTS] = '{"sc_ret_valid", "dr_valid", "st_parity", "st_sparity",
                                               "st_token", "st_nan", "st_scale", "st_tag", "sc_ret_ok",
                                               "sc_ret_tile", "dr_error"};

  logic [3:0] slice_ret_valid;
  logic [3:0] slice_dr_valid;
  logic [31:0] slice_events;
  logic [3:0] slice_ret_ok;
  logic [11:0] slice_ret_tile;
  logic [3:0] slice_dr_error;

`ifdef GATE_LEVEL
  // The top netlist keeps none of the RTL's slice buses, so the outputs are
  // taken at the pins of the hardened slices.
  `define SLICE_EVENTS(instance) {instance.st_tag, instance.st_scale, instance.st_nan, instance.st_token, \
                                  instance.st_sparity, instance.st_parity, instance.dr_valid, instance.sc_ret_valid}

  assign slice_ret_valid = {dut.u_slice3.sc_ret_valid, dut.u_slice2.sc_ret_valid, dut.u_slice1.sc_ret_valid,
                            dut.u_slice0.sc_ret_valid};
  assign slice_dr_valid = {dut.u_slice3.dr_valid, dut.u_slice2.dr_valid, dut.u_slice1.dr_valid, dut.u_slice0.dr_valid};
  assign slice_ret_ok = {dut.u_slice3.sc_ret_ok, dut.u_slice2.sc_ret_ok, dut.u_slice1.sc_ret_ok, dut.u_slice0.sc_ret_ok};
  assign slice_dr_error = {dut.u_slice3.dr_error, dut.u_slice2.dr_error, dut.u_slice1.dr_error, dut.u_slice0.dr_error};
  assign slice_events = {`SLICE_EVENTS(dut.u_slice3), `SLICE_EVENTS(dut.u_slice2), `SLICE_EVENTS(dut.u_slice1),
                         `SLICE_EVENTS(dut.u_slice0)};
  assign slice_ret_tile = {dut.u_slice3.sc_ret_tile, dut.u_slice2.sc_ret_tile, dut.u_slice1.sc_ret_tile,
                           dut.u_slice0.sc_ret_tile};

  `undef SLICE_EVENTS
`else
  assign slice_ret_valid = dut.sc_ret_valid;
  assign slice_dr_valid = dut.dr_valid;
  assign slice_ret_ok = dut.sc_ret_ok;
  assign slice_dr_error = dut.dr_error;

  for (genvar slice = 0; slice < 4; slice++) begin : slice_view
    assign slice_events[8*slice +: 8] = {dut.st_tag[slice], dut.st_scale[slice], dut.st_nan[slice],
                                         dut.st_token[slice], dut.st_sparity[slice], dut.st_parity[slice],
                                         dut.dr_valid[slice], dut.sc_ret_valid[slice]};
  end

  assign slice_ret_tile = dut.sc_ret_tile;
`endif

  int slice_samples [SLICE_OUTPUTS];
  int slice_unknown [SLICE_OUTPUTS];

  // checking state
  bit fab_armed = 1'b0;
  bit core_armed = 1'b0;
  bit core_in_reset = 1'b0;
  int unknowns = 0;
  int reset_high = 0;
  int reset_samples = 0;
  int core_cycles = 0;
  int fab_cycles = 0;
  int valid_cycles = 0;
  int blocks = 0;
  int stalls = 0;
  int seed = 32'h0F0F_1234;
  string phase = "power-up";
  string reported [$];

  // report the first unknown of each signal
  function automatic void note_unknown(input string name);
    unknowns++;
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return;
      end
    end
    reported.push_back(name);
    $display("[%0.3f ns] unknown: %s (%s)", $realtime, name, phase);
  endfunction

  function automatic void judge(input port_index port, input logic [15:0] value);
    port_samples[port]++;
    for (int bit_index = 0; bit_index < port_width[port]; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        port_unknown[port]++;
        note_unknown(port_name[port]);
        return;
      end
    end
  endfunction

  function automatic void judge_slice(input int output_index, input int slice, input logic [2:0] value);
    slice_samples[output_index]++;
    if ($isunknown(value)) begin
      slice_unknown[output_index]++;
      note_unknown($sformatf("u_slice%0d.%s", slice, slice_output_name[output_index]));
    end
  endfunction

  // Handshakes are gated by the asynchronous core reset, so they must be low in reset even
  // while the core clock stands.
  always @(negedge fab_clk) begin
    if (core_in_reset) begin
      reset_samples++;
      judge(NOC_WR_READY, noc_wr_ready);
      judge(TOK_READY, tok_ready);
      judge(TILE_VALID, tile_valid);
      if ((noc_wr_ready === 1'b1) || (tok_ready === 1'b1) || (tile_valid === 1'b1)) begin
        reset_high++;
        if (reset_high == 1) begin
          $display("[%0.3f ns] handshake output high in core reset (%s), noc_wr_ready %b, tok_ready %b, tile_valid %b",
                   $realtime, phase, noc_wr_ready, tok_ready, tile_valid);
        end
      end
    end
  end

  // fabric outputs and the forwarded clock
  always @(negedge fab_clk) begin
    if (fab_armed) begin
      fab_cycles++;
      judge(AHB_HREADYOUT, ahb_hreadyout);
      judge(AHB_HRESP, ahb_hresp);
      judge(CORE_CLK_OUT, core_clk_out);
    end
  end

  // core outputs, sampled mid-cycle
  always @(negedge core_clk_out) begin
    if (core_armed) begin
      core_cycles++;
      judge(NOC_WR_READY, noc_wr_ready);
      judge(TOK_READY, tok_ready);
      judge(TILE_VALID, tile_valid);
`ifdef GATE_LEVEL
      // In the netlist scan_out is driven by the last flop of each chain, which holds data
      // in func mode and stays unknown until it is first loaded. It is counted, not judged.
      scan_out_samples++;
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end
`else
      judge(SCAN_OUT, scan_out);
`endif
      if (tile_valid === 1'b1) begin
        valid_cycles++;
        judge(TILE_MASK, tile_mask);
        judge(TILE_END, tile_end);
        judge(TILE_LAST, tile_last);
        judge(TILE_ERROR, tile_error);
      end

      for (int slice = 0; slice < 4; slice++) begin
        for (int output_index = 0; output_index < 8; output_index++) begin
          judge_slice(output_index, slice, slice_events[8*slice + output_index]);
        end
        if (slice_ret_valid[slice] === 1'b1) begin
          judge_slice(8, slice, slice_ret_ok[slice]);
          judge_slice(9, slice, slice_ret_tile[3*slice +: 3]);
        end
        if (slice_dr_valid[slice] === 1'b1) begin
          judge_slice(10, slice, slice_dr_error[slice]);
        end
      end
    end
  end

  // Drive the weight bus and tile_ready mid-cycle, and count the blocks that the next edge
  // takes.
  always @(negedge core_clk_out) begin
    for (int word = 0; word < 16; word++) begin
      wt_in[32*word +: 32] = $random(seed);
    end
    wt_in[516:512] = 5'($random(seed));
    tile_ready = ($random(seed) & 3) != 0;
    if (core_armed && (tile_valid === 1'b1) && tile_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        blocks += (tile_mask[lane] === 1'b1) ? 1 : 0;
      end
    end
  end

  // AHB-Lite single transfer
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    for (int waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
      if (waits > WAIT_LIMIT) begin
        $display("[%0.3f ns] AHB address phase at 0x%03h never taken", $realtime, addr);
        stalls++;
        break;
      end
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    for (int waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
      if (waits > WAIT_LIMIT) begin
        $display("[%0.3f ns] AHB access to 0x%03h never ended", $realtime, addr);
        stalls++;
        break;
      end
      @(negedge fab_clk);
    end
    if (write) begin
      $display("[%0.3f ns] AHB write 0x%03h = 0x%08h, hresp %b", $realtime, addr, wdata, ahb_hresp);
    end else begin
      $display("[%0.3f ns] AHB read 0x%03h = 0x%08h, hresp %b", $realtime, addr, ahb_hrdata, ahb_hresp);
    end
  endtask

  // one NoC write, held until taken
  task automatic noc_write(input logic [11:0] addr);
    @(negedge core_clk_out);
    noc_wr_valid = 1'b1;
    noc_wr_addr = addr;
    for (int word = 0; word < 8; word++) begin
      // keep every element finite
      noc_wr_data[32*word +: 32] = $random(seed) & 32'h7676_7676;
    end
    noc_wr_scale = 8'd120 + 8'(addr[2:0]);
    for (int waits = 0; noc_wr_ready !== 1'b1; waits++) begin
      if (waits > WAIT_LIMIT) begin
        $display("[%0.3f ns] NoC write to 0x%03h never taken", $realtime, addr);
        stalls++;
        break;
      end
      @(negedge core_clk_out);
    end
    @(negedge core_clk_out);
    noc_wr_valid = 1'b0;
  endtask

  // one token entry, held until taken
  task automatic token_entry(input int token, input int first, input int count, input bit last);
    @(negedge core_clk_out);
    tok_valid = 1'b1;
    tok_data = {last, 5'b0, 7'(count - 1), 7'(first), 12'(token)};
    for (int waits = 0; tok_ready !== 1'b1; waits++) begin
      if (waits > WAIT_LIMIT) begin
        $display("[%0.3f ns] token entry never taken", $realtime);
        stalls++;
        break;
      end
      @(negedge core_clk_out);
    end
    @(negedge core_clk_out);
    tok_valid = 1'b0;
    tok_data = $random(seed);
  endtask

  // Short lists over blocks 0 to 63, which all hold known data. With four blocks per token
  // every entry stays inside its token.
  task automatic send_lists(input int lists, inout int sent);
    for (int list = 0; list < lists; list++) begin
      int entries;
      entries = 1 + (list % 3);
      for (int entry = 0; entry < entries; entry++) begin
        int token;
        int first;
        int count;
        token = ($random(seed) & 32'h7FFF_FFFF) % 16;
        first = ($random(seed) & 32'h7FFF_FFFF) % 4;
        count = 1 + (($random(seed) & 32'h7FFF_FFFF) % (4 - first));
        sent += count;
        token_entry(token, first, count, entry == entries - 1);
        if (stalls != 0) begin
          return;
        end
      end
    end
  endtask

  // wait until the port has been quiet for a while
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int cycles = 0; (quiet < 32) && (cycles < 4 * WAIT_LIMIT); cycles++) begin
      @(negedge core_clk_out);
      quiet = (tile_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (quiet < 32) begin
      $display("[%0.3f ns] port never went quiet (%s)", $realtime, phase);
      stalls++;
    end
  endtask

  // lists that must all be delivered
  int phases_complete = 0;
  int phases_run = 0;

  task automatic run_traffic(input int lists);
    int sent;
    wait_idle();
    blocks = 0;
    sent = 0;
    send_lists(lists, sent);
    for (int cycles = 0; (blocks < sent) && (cycles < 4 * WAIT_LIMIT); cycles++) begin
      @(negedge core_clk_out);
    end
    phases_run++;
    if (blocks == sent) begin
      phases_complete++;
    end
    $display("[%0.3f ns] %s: %0d of %0d blocks delivered", $realtime, phase, blocks, sent);
  endtask

  // configuration lost in a core reset
  task automatic configure();
    ahb_transfer(1'b1, 12'h100, 32'h0000_0E02);
  endtask

  // Wait for the release edge itself, because tok_ready and noc_wr_ready may rise one core
  // cycle later, which can be before the next fabric edge.
  task automatic wait_core_release();
    fork
      begin
        fork
`ifdef GATE_LEVEL
          // Follow the slices' copy of the synchronizer output, since core_rst_async_n
          // is merged into the reset logic of the netlist.
          @(posedge dut.core_rst_slice_n);
`else
          @(posedge dut.core_rst_async_n);
`endif
          begin
            repeat (4 * WAIT_LIMIT) @(negedge fab_clk);
            $display("[%0.3f ns] core domain never left reset (%s)", $realtime, phase);
            stalls++;
          end
        join_any
        disable fork;
      end
    join
    core_in_reset = 1'b0;
  endtask

  // wait for a beat on the port, so the reset meets traffic
  task automatic wait_beat();
    for (int waits = 0; tile_valid !== 1'b1; waits++) begin
      if (waits > WAIT_LIMIT) begin
        $display("[%0.3f ns] no beat before the reset (%s)", $realtime, phase);
        stalls++;
        break;
      end
      @(negedge core_clk_out);
    end
  endtask

  // core reset alone in mid-traffic, with an entry and a write offered across the release
  task automatic core_reset_phase();
    phase = "core reset";
    fork
      begin
        int sent;
        sent = 0;
        send_lists(6, sent);
      end
      begin
        wait_beat();
        #0.3;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        $display("[%0.3f ns] core_rst_n low, tile_valid %b", $realtime, tile_valid);
        repeat (12) @(negedge core_clk_out);
        fork
          noc_write(12'h040);
        join_none
        repeat (2) @(negedge core_clk_out);
        core_rst_n = 1'b1;
        wait_core_release();
        wait fork;
      end
    join
    phase = "after core reset";
    configure();
    run_traffic(8);
  endtask

  // PLL unlock in mid-traffic, which resets the core domain
  task automatic pll_unlock_phase();
    phase = "PLL unlock";
    fork
      begin
        int sent;
        sent = 0;
        send_lists(6, sent);
      end
      begin
        wait_beat();
        #0.2;
        pll_force_unlock = 1'b1;
        core_in_reset = 1'b1;
        $display("[%0.3f ns] LOCK forced low, tile_valid %b", $realtime, tile_valid);
        repeat (12) @(negedge core_clk_out);
        pll_force_unlock = 1'b0;
        wait_core_release();
      end
    join
    phase = "after PLL unlock";
    configure();
    run_traffic(8);
  endtask

  // fabric reset alone in mid-traffic, during a core register read
  task automatic fabric_reset_phase();
    phase = "across a fabric reset";
    fork
      run_traffic(8);
      begin
        wait_beat();
        fork
          ahb_transfer(1'b0, 12'h110, 32'h0);
        join_none
        repeat (3) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1'b0;
        $display("[%0.3f ns] fab_rst_n low during a core register read, tile_valid %b", $realtime, tile_valid);
        repeat (6) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1'b1;
        wait fork;
        repeat (3) @(posedge fab_clk);
        ahb_transfer(1'b0, 12'h110, 32'h0);
      end
    join
    ahb_transfer(1'b0, 12'h108, 32'h0);
  endtask

  function automatic void report();
    int judged_ports;
    int judged_bits;
    judged_ports = 0;
    judged_bits = 0;
    for (int port = 0; port < PORTS; port++) begin
`ifdef GATE_LEVEL
      if (port == SCAN_OUT) begin
        $display("port %-14s %-15s %7d samples, %0d unknown, not judged", port_name[port], "chain data",
                 scan_out_samples, scan_out_unknown);
        continue;
      end
`endif
      judged_ports++;
      judged_bits += port_width[port];
      $display("port %-14s %-15s %7d samples, %0d unknown", port_name[port], port_kind[port],
               port_samples[port], port_unknown[port]);
    end
    for (int output_index = 0; output_index < SLICE_OUTPUTS; output_index++) begin
      $display("slice %-13s %7d samples, %0d unknown", slice_output_name[output_index],
               slice_samples[output_index], slice_unknown[output_index]);
    end
    $display("FIGURE four_state_ports %0d (%0d bits)", judged_ports, judged_bits);
`ifdef GATE_LEVEL
    $display("FIGURE four_state_scan_out_unknown %0d of %0d samples", scan_out_unknown, scan_out_samples);
`endif
    $display("FIGURE four_state_slice_outputs %0d", 4 * SLICE_OUTPUTS);
    $display("FIGURE four_state_unknown %0d", unknowns);
    $display("FIGURE four_state_reset_high %0d", reset_high);
    $display("FIGURE four_state_core_cycles %0d", core_cycles);
    $display("FIGURE four_state_fab_cycles %0d", fab_cycles);
    $display("FIGURE four_state_reset_samples %0d", reset_samples);
    $display("FIGURE four_state_valid_cycles %0d", valid_cycles);
    $display("FIGURE four_state_phases %0d of %0d complete", phases_complete, phases_run);
    $display("FIGURE four_state_stalls %0d", stalls);
  endfunction

  // end a run that hangs
  initial begin
    #20000.0;
    report();
    $display("FOUR_STATE FAIL run did not finish by %0.0f ns", $realtime);
    $finish;
  end

  // Power up with the resets unknown and assert them 1 ns later. A reset that is low from
  // time zero has no falling edge, so the synchronizers' asynchronous clear would not see it.
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_in_reset = 1'b1;
    $display("[%0.3f ns] reset both domains", $realtime);
    @(posedge fab_clk);
    fab_armed = 1'b1;
    #40.0;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // wait for the PLL and the core reset synchronizer
    wait_core_release();
    core_armed = 1'b1;
    $display("[%0.3f ns] core domain out of reset, core checks armed", $realtime);

    // registers, then blocks 0 to 63
    ahb_transfer(1'b0, 12'h000, 32'h0);
    ahb_transfer(1'b0, 12'h008, 32'h0);
    configure();
    $display("[%0.3f ns] NoC writes to blocks 0x000 to 0x03f", $realtime);
    for (int addr = 0; addr < 64; addr++) begin
      noc_write(12'(addr));
    end
    phase = "after power-up";
    run_traffic(10);

    // each reset alone, skipped once the traffic has stalled
    if (stalls == 0) begin
      core_reset_phase();
    end
    if (stalls == 0) begin
      pll_unlock_phase();
    end
    if (stalls == 0) begin
      fabric_reset_phase();
    end

    // idle until enough core cycles are checked
    while (core_cycles < CORE_CYCLES) begin
      @(posedge core_clk_out);
    end

    report();
    if (unknowns != 0) begin
      $display("FOUR_STATE FAIL %0d unknown samples, first %s", unknowns, reported[0]);
    end else if (reset_high != 0) begin
      $display("FOUR_STATE FAIL %0d handshake samples high in core reset", reset_high);
    end else if ((reset_samples == 0) || (core_cycles < CORE_CYCLES) || (fab_cycles == 0) || (valid_cycles == 0)) begin
      $display("FOUR_STATE FAIL checks did not run");
    end else if ((stalls != 0) || (phases_complete != 4)) begin
      $display("FOUR_STATE FAIL traffic stalled (%0d stalls, %0d of 4 phases complete)", stalls, phases_complete);
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule
