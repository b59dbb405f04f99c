// Bootes-AGU top-level testbench

module bootes_agu_tb;
  import agu_tb_pkg::*;
  import agu_pll_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic fab_osc = 1'b0;
  logic fab_stop = 1'b0;
  wire fab_clk = fab_osc & ~fab_stop;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  wire core_clk_out;

  // NoC write port
  logic noc_wr_valid = 1'b0;
  wire noc_wr_ready;
  logic [11:0] noc_wr_addr = '0;
  logic [255:0] noc_wr_data = '0;
  logic [7:0] noc_wr_scale = '0;

  // token list port
  logic tok_valid = 1'b0;
  wire tok_ready;
  logic [31:0] tok_data = '0;

  // tile output port
  wire tile_valid;
  logic tile_ready = 1'b0;
  wire [1023:0] tile_data;
  wire [7:0] tile_exp;
  wire [3:0] tile_mask;
  wire tile_end;
  wire tile_last;
  wire [3:0] tile_error;

  // AHB-Lite port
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

  // weight bus and test
  logic [516:0] wt_in = '0;
  wire [516:0] wt_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // single slave: the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  bootes_agu dut (
    .ref_clk(ref_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .core_clk_out(core_clk_out),
    .noc_wr_valid(noc_wr_valid),
    .noc_wr_ready(noc_wr_ready),
    .noc_wr_addr(noc_wr_addr),
    .noc_wr_data(noc_wr_data),
    .noc_wr_scale(noc_wr_scale),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_data(tok_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_exp(tile_exp),
    .tile_mask(tile_mask),
    .tile_end(tile_end),
    .tile_last(tile_last),
    .tile_error(tile_error),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .wt_in(wt_in),
    .wt_out(wt_out),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers, errors, run end

  agu_random random = new(32'h1234_5678);
  int errors = 0;
  string test_name = "smoke";

  function automatic int unsigned rnd();
    return random.next();
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return random.range(low, high);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors + model.errors, test_name);
    end
    $finish;
  endfunction

  // clocks

  real ref_period_ns = 7.5;
  real core_period_ns = 0.9375;

  initial begin
    void'($value$plusargs("period_ns=%f", ref_period_ns));
    // At the slice level the period given is the core clock's, eight reference periods.
    if ($test$plusargs("period_is_core")) begin
      ref_period_ns = ref_period_ns * 8.0;
    end
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  always #0.625 fab_osc = ~fab_osc;
  always #5.0 scan_clk = ~scan_clk;

  // NoC write offered
  typedef struct packed {
    logic [11:0] addr;
    logic [255:0] data;
    logic [7:0] scale;
  } write_t;

  // reference model
  agu_model model = new();

  // stimulus queues
  logic [31:0] tok_q [$];
  write_t wr_q [$];
  bit tok_taken = 1'b0;
  bit wr_taken = 1'b0;
  int tok_gap_pct = 0;
  int wr_gap_pct = 0;
  int ready_mode = 0;
  int ready_pct = 100;

  // run statistics
  longint core_cycle = 0;
  longint first_tok_cycle = -1;
  longint last_beat_cycle = -1;
  longint last_progress_cycle = 0;
  int unsigned tok_accepted = 0;
  int unsigned wr_accepted = 0;
  int wr_ready_drops = 0;
  int unsigned beat_idle_cycles = 0;
  int unsigned beat_idle_at_last = 0;
  int unsigned tok_stall_cycles = 0;
  bit saw_tile_valid = 1'b0;
  bit checks_armed = 1'b0;

  // steady-state rate window
  int unsigned window_low = 0;
  int unsigned window_high = 0;
  longint window_low_cycle = -1;
  longint window_high_cycle = -1;
  int unsigned window_low_blocks = 0;
  int unsigned window_high_blocks = 0;

  // list generator
  bit gen_enable = 1'b0;
  int gen_token_span = 8;
  int gen_entries_max = 8;
  int gen_count_max = 64;
  int gen_block_span = 128;
  int gen_shift = 7;
  int unsigned gen_target = 0;
  int unsigned gen_blocks = 0;
  int unsigned gen_lists = 0;
  bit gen_writes = 1'b0;
  bit track_inflight = 1'b0;
  int inflight [4096];
  int gen_len_q [$];
  logic [11:0] gen_addr_q [$];

  // sampled outputs (taken mid-cycle, stable until the next edge)
  logic s_tok_ready = 1'b0;
  logic s_noc_ready = 1'b0;
  logic s_tile_valid = 1'b0;
  logic [1023:0] s_tile_data = '0;
  logic [7:0] s_tile_exp = '0;
  logic [3:0] s_tile_mask = '0;
  logic s_tile_end = 1'b0;
  logic s_tile_last = 1'b0;
  logic [3:0] s_tile_error = '0;
  bit sampled_in_reset = 1'b0;
  bit hold_pending = 1'b0;

  // weight bus history
  logic [516:0] wt_hist [$];
  int unsigned wt_checked = 0;

  // stimulus values
  function automatic logic [31:0] make_entry(input int token, input int first, input int count,
                                             input bit last);
    return random.entry(token, first, count, last);
  endfunction

  function automatic logic [255:0] random_elements();
    return random.elements();
  endfunction

  // a list's blocks may be written again once it is delivered
  function automatic void release_list();
    int length;
    logic [11:0] addr;
    if (!track_inflight || (gen_len_q.size() == 0)) begin
      return;
    end
    length = gen_len_q.pop_front();
    for (int i = 0; i < length; i++) begin
      addr = gen_addr_q.pop_front();
      inflight[addr]--;
    end
  endfunction

  // random list of the generator's shape
  function automatic void generate_list();
    int entries;
    int count;
    int first;
    int token;
    int length;
    int addr;

    entries = rnd_range(1, gen_entries_max);
    length = 0;
    for (int e = 0; e < entries; e++) begin
      count = rnd_range(1, gen_count_max);
      first = rnd_range(0, gen_block_span - count);
      token = rnd_range(0, gen_token_span - 1);
      tok_q.push_back(make_entry(token, first, count, e == entries - 1));
      if (track_inflight) begin
        for (int i = 0; i < count; i++) begin
          addr = ((token << gen_shift) + first + i) % 4096;
          inflight[addr]++;
          gen_addr_q.push_back(12'(addr));
        end
      end
      length += count;
    end
    if (track_inflight) begin
      gen_len_q.push_back(length);
    end
    gen_blocks = gen_blocks + 32'(length);
    gen_lists++;
  endfunction

  // one write on one cycle in eight, to a block outside every list in flight
  function automatic void generate_write();
    write_t write;
    int addr;
    for (int tries = 0; tries < 64; tries++) begin
      addr = int'(rnd() % 4096);
      if (inflight[addr] == 0) begin
        write.addr = 12'(addr);
        write.data = random_elements();
        write.scale = 8'(rnd_range(118, 126));
        wr_q.push_back(write);
        return;
      end
    end
  endfunction

  // core-clock driver: samples and drives mid-cycle
  function automatic void update_drive(input bit new_cycle);
    bit offer;

    // token list: an offered entry stays until taken
    if (tok_q.size() == 0) begin
      offer = 1'b0;
    end else if (tok_valid && !tok_taken) begin
      offer = 1'b1;
    end else if (new_cycle) begin
      offer = rnd_range(0, 99) >= tok_gap_pct;
    end else begin
      offer = 1'b1;
    end
    tok_valid = offer;
    tok_data = offer ? tok_q[0] : rnd();

    // NoC writes
    if (wr_q.size() == 0) begin
      offer = 1'b0;
    end else if (noc_wr_valid && !wr_taken) begin
      offer = 1'b1;
    end else if (new_cycle) begin
      offer = rnd_range(0, 99) >= wr_gap_pct;
    end else begin
      offer = 1'b1;
    end
    noc_wr_valid = offer;
    if (offer) begin
      noc_wr_addr = wr_q[0].addr;
      noc_wr_data = wr_q[0].data;
      noc_wr_scale = wr_q[0].scale;
    end else begin
      noc_wr_addr = 12'(rnd());
      noc_wr_data = random.wide();
      noc_wr_scale = 8'(rnd());
    end
  endfunction

  function automatic bit core_in_reset();
    return !core_rst_n || pll_force_unlock;
  endfunction

  // ports have no meaning in shift mode
  function automatic bit monitor_off();
    return core_in_reset() || scan_mode;
  endfunction

  always @(negedge core_clk_out) begin
    logic [516:0] weight;

    // check a beat held under back-pressure
    if (hold_pending && !monitor_off()) begin
      if (!tile_valid) begin
        fail("tile_valid fell before the beat was taken");
      end else if ((tile_mask != s_tile_mask) || (tile_exp != s_tile_exp) || (tile_end != s_tile_end)
                   || (tile_last != s_tile_last)
                   || ((tile_error & tile_mask) != (s_tile_error & s_tile_mask))) begin
        fail("beat changed before it was taken");
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (tile_mask[j] && (tile_data[256*j +: 256] != s_tile_data[256*j +: 256])) begin
            fail($sformatf("beat lane %0d changed before it was taken", j));
          end
        end
      end
    end
    hold_pending = 1'b0;

    // sample outputs
    s_tok_ready = tok_ready;
    s_noc_ready = noc_wr_ready;
    s_tile_valid = tile_valid;
    s_tile_data = tile_data;
    s_tile_exp = tile_exp;
    s_tile_mask = tile_mask;
    s_tile_end = tile_end;
    s_tile_last = tile_last;
    s_tile_error = tile_error;
    sampled_in_reset = monitor_off();
    if (tile_valid) begin
      saw_tile_valid = 1'b1;
    end

    // no port takes a transfer while the core domain is in reset
    if (checks_armed && core_in_reset() && !scan_mode && (s_tok_ready || s_noc_ready || s_tile_valid)) begin
      fail($sformatf("core in reset: tok_ready %b noc_wr_ready %b tile_valid %b", s_tok_ready,
                     s_noc_ready, s_tile_valid));
    end
    if (checks_armed && !core_in_reset() && (first_tok_cycle >= 0) && !s_noc_ready && noc_wr_valid) begin
      wr_ready_drops++;
    end

    // weight bus: wt_out is wt_in three edges earlier
    if ((wt_hist.size() >= 3) && !scan_mode) begin
      if (wt_out !== wt_hist[wt_hist.size() - 3]) begin
        fail($sformatf("wt_out %h, expected %h", wt_out, wt_hist[wt_hist.size() - 3]));
      end
      wt_checked++;
    end
    weight = random.weight();
    wt_in = weight;
    wt_hist.push_back(weight);
    if (wt_hist.size() > 4) begin
      void'(wt_hist.pop_front());
    end

    // generator
    if (gen_enable && gen_writes && ((core_cycle % 8) == 0) && (wr_q.size() == 0)) begin
      generate_write();
    end
    if (gen_enable && (gen_blocks < gen_target) && (tok_q.size() < 16) && (wr_q.size() == 0)) begin
      generate_list();
    end

    // drive inputs for the next edge
    update_drive(1'b1);
    tok_taken = 1'b0;
    wr_taken = 1'b0;
    case (ready_mode)
      0: tile_ready = 1'b1;
      1: tile_ready = 1'b0;
      default: tile_ready = rnd_range(0, 99) < ready_pct;
    endcase
  end

  // core-clock monitor: transfers at each edge
  always @(posedge core_clk_out) begin
    int blocks;
    bit list_end;

    core_cycle++;

    // Take no transfer at power-up from outputs sampled in reset. The core
    // clock first rises only after both resets are released, and a netlist
    // run from random values can sample at time zero, before the reset
    // synchronizers have cleared.
    if (monitor_off() || (sampled_in_reset && !checks_armed)) begin
      model.core_reset();
      hold_pending = 1'b0;
    end else begin
      // a write and an entry taken at one edge: the entry sees the write
      if (noc_wr_valid && s_noc_ready) begin
        model.write(noc_wr_addr, noc_wr_data, noc_wr_scale);
        void'(wr_q.pop_front());
        wr_taken = 1'b1;
        wr_accepted++;
      end
      if (tok_valid && s_tok_ready) begin
        model.entry(tok_data);
        void'(tok_q.pop_front());
        tok_taken = 1'b1;
        tok_accepted++;
        last_progress_cycle = core_cycle;
        if (first_tok_cycle < 0) begin
          first_tok_cycle = core_cycle;
        end
      end
      if (tok_valid && !s_tok_ready) begin
        tok_stall_cycles++;
      end
      if (!(s_tile_valid && tile_ready) && (first_tok_cycle >= 0)) begin
        beat_idle_cycles++;
      end
      if (s_tile_valid && tile_ready) begin
        blocks = model.beat(s_tile_data, s_tile_exp, s_tile_mask, s_tile_end, s_tile_last, s_tile_error,
                            list_end);
        if (list_end) begin
          release_list();
        end
        if ((model.total_blocks / 1024) != ((model.total_blocks - 32'(blocks)) / 1024)) begin
          $display("[%0.3f ns] progress: %0d blocks, %0d lists delivered", $realtime, model.total_blocks,
                   model.total_lists);
        end
        last_beat_cycle = core_cycle;
        beat_idle_at_last = beat_idle_cycles;
        last_progress_cycle = core_cycle;
        if ((window_low_cycle < 0) && (window_low != 0) && (model.total_blocks >= window_low)) begin
          window_low_cycle = core_cycle;
          window_low_blocks = model.total_blocks;
        end
        if ((window_high_cycle < 0) && (window_high != 0) && (model.total_blocks >= window_high)) begin
          window_high_cycle = core_cycle;
          window_high_blocks = model.total_blocks;
        end
      end else if (s_tile_valid) begin
        hold_pending = 1'b1;
      end

      // watchdog on a stalled gather
      if (((model.expected.size() != 0) || (model.builder.size() != 0))
          && ((core_cycle - last_progress_cycle) > 4000)) begin
        fail($sformatf("no beat for 4000 cycles with %0d beats expected", model.expected.size()));
        finish_run();
      end
    end
  end

  // PLL pins judged at core_clk_out, since the bench stays outside the design
  bit pll_watch = 1'b1;
  bit clk_started = 1'b0;
  realtime clk_rise_last = 0.0;
  realtime clk_start_time = 0.0;
  realtime lock_from = 0.0;
  real clk_period_seen = 0.0;
  bit lock_stale = 1'b0;
  bit lock_reported = 1'b0;
  int unlock_edges = 16;

  // Shift mode puts scan_clk on core_clk_out, and the ports have no meaning
  // until both resets follow, so the watch ends there.
  always @(posedge scan_mode) pll_watch = 1'b0;

  // The PLL model holds CLK_OUT low while RESET is high and restarts it at a
  // REF_CLK edge, and it takes FB_DIV at every REF_CLK edge. A gap of more
  // than two periods is a restart, and a new period without one means that
  // FB_DIV changed while RESET was low. The LOCK that the clock ran on
  // before such a change belongs to the old divider.
  always @(posedge core_clk_out) begin
    real gap;
    if (pll_watch) begin
      gap = $realtime - clk_rise_last;
      if (!clk_started || ((clk_period_seen > 0.0) && (gap > 2.0 * clk_period_seen))) begin
        lock_from = $realtime;
        clk_started = 1'b1;
        clk_start_time = $realtime;
        clk_period_seen = 0.0;
        lock_stale = 1'b0;
        lock_reported = 1'b0;
      end else if (clk_period_seen == 0.0) begin
        clk_period_seen = gap;
      end else if ((gap < 0.97 * clk_period_seen) || (gap > 1.03 * clk_period_seen)) begin
        fail($sformatf("PLL: core_clk_out period went from %0.4f to %0.4f ns without a stop (FB_DIV with RESET low)",
                       clk_period_seen, gap));
        clk_period_seen = gap;
        lock_stale = 1'b1;
      end
      clk_rise_last = $realtime;
    end
  end

  // forced unlock, counted as the model counts it
  always @(posedge ref_clk) begin
    if (pll_force_unlock) begin
      unlock_edges = 0;
    end else if (unlock_edges < 16) begin
      unlock_edges++;
    end
  end

  // LOCK rises on the 16th REF_CLK edge with RESET low, and the clock
  // starts on the first.
  function automatic bit pll_locked();
    return clk_started && !lock_stale && (unlock_edges >= 16)
           && ($realtime >= lock_from + 15.0 * ref_period_ns - 0.01);
  endfunction

  // no ready output before LOCK with the current divider
  always @(negedge core_clk_out) begin
    if (pll_locked()) begin
      lock_reported = 1'b0;
    end else if (pll_watch && clk_started && !lock_reported && (tok_ready || noc_wr_ready)) begin
      lock_reported = 1'b1;
      if (lock_stale) begin
        fail($sformatf("PLL: tok_ready %b noc_wr_ready %b with LOCK from before the FB_DIV change", tok_ready,
                       noc_wr_ready));
      end else begin
        fail($sformatf("PLL: tok_ready %b noc_wr_ready %b %0.3f ns after the clock start, before LOCK", tok_ready,
                       noc_wr_ready, $realtime - clk_start_time));
      end
    end
  end

  // AHB-Lite master on fab_clk, or on scan_clk in shift mode, pipelined over a
  // short list of transfers
  wire ahb_clk = scan_mode ? scan_clk : fab_clk;

  // Check that in shift mode the slave's outputs change only just after a
  // scan_clk rising edge. A slave still clocked by fab_clk changes them in
  // scan_clk's low half as well.
  realtime scan_rise_time = 0.0;
  bit ahb_scan_watch = 1'b0;
  always @(posedge scan_clk) scan_rise_time = $realtime;
  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp) begin
    if (ahb_scan_watch && ($realtime - scan_rise_time > 3.0)) begin
      fail($sformatf("AHB: outputs changed %0.3f ns after the last scan_clk rise in shift mode",
                     $realtime - scan_rise_time));
    end
  end

  int ahb_count;
  bit ahb_write_q [8];
  logic [11:0] ahb_addr_q [8];
  logic [2:0] ahb_size_q [8];
  logic [31:0] ahb_wdata_q [8];
  bit ahb_sel_q [8];
  logic [31:0] ahb_rdata_q [8];
  int ahb_resp_q [8];
  bit ahb_immediate = 1'b0;
  int ahb_wait_limit = 16;
  event ahb_address_taken;

  task automatic ahb_drive_address(input int index);
    if (index < ahb_count) begin
      ahb_hsel = ahb_sel_q[index];
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_addr_q[index];
      ahb_hwrite = ahb_write_q[index];
      ahb_hsize = ahb_size_q[index];
    end else begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(rnd());
      ahb_hwrite = 1'(rnd());
      ahb_hsize = 3'd2;
    end
  endtask

  task automatic ahb_sequence();
    int address_index;
    int data_index;
    int waits;
    bit error_last;
    bit error_seen;

    for (int i = 0; i < ahb_count; i++) begin
      ahb_resp_q[i] = RESP_ABORTED;
      ahb_rdata_q[i] = '0;
    end
    address_index = 0;
    data_index = -1;
    waits = 0;
    error_last = 1'b0;
    error_seen = 1'b0;
    if (!ahb_immediate) begin
      @(negedge ahb_clk);
    end
    ahb_immediate = 1'b0;
    ahb_drive_address(0);

    // an address driven while the bus clock is high is taken after the coming fall
    if (ahb_clk) begin
      @(negedge ahb_clk);
    end
    forever begin
      if (!fab_rst_n) begin
        ahb_drive_address(ahb_count);
        return;
      end
      if (ahb_hreadyout) begin
        // the data phase ends and the address on the bus is taken at the next edge
        if (data_index >= 0) begin
          if (waits > ahb_wait_limit) begin
            fail($sformatf("AHB: access to 0x%03h took %0d wait states", ahb_addr_q[data_index], waits));
          end
          ahb_rdata_q[data_index] = ahb_hrdata;
          if (ahb_hresp) begin
            ahb_resp_q[data_index] = error_last ? RESP_ERROR : RESP_FAULT;
          end else begin
            ahb_resp_q[data_index] = error_seen ? RESP_FAULT : RESP_OKAY;
          end
        end
        data_index = (address_index < ahb_count) ? address_index : -1;
        if (address_index < ahb_count) begin
          address_index++;
        end
        @(negedge ahb_clk);
        if (data_index >= 0) begin
          -> ahb_address_taken;
        end
        ahb_hwdata = ((data_index >= 0) && ahb_write_q[data_index]) ? ahb_wdata_q[data_index] : rnd();
        ahb_drive_address(address_index);
        if (data_index < 0) begin
          return;
        end
        waits = 0;
        error_last = 1'b0;
        error_seen = 1'b0;
      end else begin
        error_last = ahb_hresp;
        error_seen = error_seen | ahb_hresp;
        waits++;
        if (waits > 3000) begin
          if (data_index >= 0) begin
            ahb_resp_q[data_index] = RESP_FAULT;
          end
          fail("AHB: hreadyout low for 3000 cycles");
          ahb_drive_address(ahb_count);
          return;
        end
        @(negedge ahb_clk);
      end
    end
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "aborted";
      default: return "bad response";
    endcase
  endfunction

  // single-transfer checks: none, OKAY, ERROR, OKAY with a read value
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_VALUE = 3;

  bit ahb_go = 1'b0;
  int ahb_check = CHECK_NONE;
  bit ahb_mirror = 1'b0;
  logic [31:0] ahb_expect = '0;
  string ahb_what = "";

  // judge a single transfer and keep the model's register mirrors
  function automatic void ahb_judge();
    int resp;
    logic [31:0] data;
    string access;

    if (ahb_count != 1) begin
      return;
    end
    resp = ahb_resp_q[0];
    data = ahb_rdata_q[0];
    access = $sformatf("%s 0x%03h size %0d", ahb_write_q[0] ? "write" : "read", ahb_addr_q[0],
                       ahb_size_q[0]);
    if (ahb_mirror && ahb_write_q[0] && (resp == RESP_OKAY)) begin
      model.register_write(ahb_addr_q[0], ahb_wdata_q[0]);
    end
    case (ahb_check)
      CHECK_OKAY: begin
        if (resp != RESP_OKAY) begin
          fail($sformatf("%s: %s gave %s", ahb_what, access, resp_name(resp)));
        end
      end
      CHECK_ERROR: begin
        if (resp != RESP_ERROR) begin
          fail($sformatf("%s: %s gave %s, expected ERROR", ahb_what, access, resp_name(resp)));
        end
      end
      CHECK_VALUE: begin
        if (resp != RESP_OKAY) begin
          fail($sformatf("%s: %s gave %s", ahb_what, access, resp_name(resp)));
        end else if (data !== ahb_expect) begin
          fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", ahb_what, ahb_addr_q[0], data,
                         ahb_expect));
        end
      end
      default: ;
    endcase
  endfunction

  // Run every bus sequence in this one process. Callers only post a request,
  // which keeps the elaborated bench small.
  initial begin
    forever begin
      wait (ahb_go);
      ahb_sequence();
      ahb_judge();
      ahb_go = 1'b0;
    end
  end

  // the transfers already placed in the ahb_*_q arrays, unchecked
  task automatic ahb_run();
    ahb_check = CHECK_NONE;
    ahb_mirror = 1'b0;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  task automatic ahb_post(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, input int check, input logic [31:0] value,
                          input string what, input bit mirror);
    ahb_count = 1;
    ahb_write_q[0] = write;
    ahb_addr_q[0] = addr;
    ahb_size_q[0] = size;
    ahb_wdata_q[0] = wdata;
    ahb_sel_q[0] = 1'b1;
    ahb_check = check;
    ahb_expect = value;
    ahb_what = what;
    ahb_mirror = mirror;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  // one transfer, leaving the register mirrors alone
  task automatic ahb_raw(input bit write, input logic [11:0] addr, input logic [2:0] size,
                         input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    ahb_post(write, addr, size, wdata, CHECK_NONE, 32'h0, "", 1'b0);
    rdata = ahb_rdata_q[0];
    resp = ahb_resp_q[0];
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    ahb_post(write, addr, size, wdata, CHECK_NONE, 32'h0, "", 1'b1);
    rdata = ahb_rdata_q[0];
    resp = ahb_resp_q[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_post(1'b1, addr, 3'd2, data, CHECK_OKAY, 32'h0, "register write", 1'b1);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_post(1'b0, addr, 3'd2, 32'h0, CHECK_OKAY, 32'h0, "register read", 1'b1);
    data = ahb_rdata_q[0];
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] value, input string what);
    ahb_post(1'b0, addr, 3'd2, 32'h0, CHECK_VALUE, value, what, 1'b1);
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                  input string what);
    ahb_post(write, addr, size, rnd(), CHECK_ERROR, 32'h0, what, 1'b1);
  endtask

  // sequencing helpers

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk_out);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  task automatic measure_core_period(output real period);
    realtime start;
    @(posedge core_clk_out);
    start = $realtime;
    repeat (32) @(posedge core_clk_out);
    period = ($realtime - start) / 32.0;
  endtask

  task automatic check_core_period(input real expected_ns, input string what);
    real period;
    measure_core_period(period);
    if ((period < expected_ns * 0.99) || (period > expected_ns * 1.01)) begin
      fail($sformatf("%s: core_clk_out period %0.4f ns, expected %0.4f ns", what, period, expected_ns));
    end else begin
      $display("[%0.3f ns] %s: core_clk_out period %0.4f ns", $realtime, what, period);
    end
  endtask

  task automatic wait_core_ready(input int limit_fab);
    logic [31:0] data;
    int resp;
    for (int i = 0; i < limit_fab; i++) begin
      ahb_access(1'b0, REG_PLL_STATUS, 3'd2, 32'h0, data, resp);
      if ((resp == RESP_OKAY) && (data[1:0] == 2'b11)) begin
        return;
      end
      wait_fab(8);
    end
    fail("PLL lock or core ready never seen in PLL_STATUS");
    finish_run();
  endtask

  task automatic set_config(input int shift, input int bias);
    logic [31:0] value;
    value = '0;
    value[2:0] = 3'(shift);
    value[11:8] = 4'(bias);
    reg_write(REG_CONFIG, value);
    wait_core(8);
  endtask

  task automatic set_inject(input logic [1:0] inject);
    reg_write(REG_INJECT, {30'b0, inject});
    wait_core(8);
  endtask

  function automatic void push_write(input int addr, input logic [255:0] data, input int scale);
    write_t write;
    write.addr = 12'(addr);
    write.data = data;
    write.scale = 8'(scale);
    wr_q.push_back(write);
  endfunction

  task automatic wait_writes();
    int limit;
    limit = 0;
    while ((wr_q.size() != 0) && (limit < 20000)) begin
      wait_core(1);
      limit++;
    end
    if (wr_q.size() != 0) begin
      fail("NoC writes not taken");
    end
    wait_core(6);
  endtask

  task automatic preload(input int low, input int high);
    $display("[%0.3f ns] load blocks 0x%03h to 0x%03h", $realtime, low, high);
    for (int addr = low; addr <= high; addr++) begin
      push_write(addr, random_elements(), rnd_range(118, 126));
    end
    wait_writes();
  endtask

  task automatic wait_idle(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (((tok_q.size() != 0) || (model.builder.size() != 0) || (model.expected.size() != 0)
            || (gen_enable && (gen_blocks < gen_target))) && (cycles < limit)) begin
      wait_core(1);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: not finished after %0d cycles (%0d entries unsent, %0d beats due)", what,
                     limit, tok_q.size(), model.expected.size()));
    end
    wait_core(4);
  endtask

  task automatic check_registers(input string what);
    logic [31:0] data;
    reg_check(REG_BLOCK_COUNT, model.reg_blocks, {what, " BLOCK_COUNT"});
    reg_check(REG_LIST_COUNT, model.reg_lists, {what, " LIST_COUNT"});
    reg_check(REG_ERR_COUNT, model.reg_errs, {what, " ERR_COUNT"});
    reg_read(REG_ERR_STATUS, data);
    if (((data[6:0] & model.status_must) != model.status_must)
        || ((data[6:0] & ~(model.status_must | model.status_may)) != 0) || (data[31:7] != 0)) begin
      fail($sformatf("%s ERR_STATUS 0x%02h, expected 0x%02h (may add 0x%02h)", what, data,
                     model.status_must, model.status_may));
    end
  endtask

  task automatic clear_status();
    reg_write(REG_ERR_STATUS, 32'h7F);
    model.status_must = '0;
    model.status_may = '0;
    reg_check(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clear");
  endtask

  task automatic run_gather(input int blocks, input int limit, input string what);
    gen_target = gen_blocks + 32'(blocks);
    gen_enable = 1'b1;
    wait_idle(limit, what);
    gen_enable = 1'b0;
  endtask

  // bring-up

  task automatic bring_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #40.0;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_fab(4);
    wait_core_ready(200);
    check_core_period(ref_period_ns / 8.0, "bring-up");
    core_period_ns = ref_period_ns / 8.0;
    wait_core(4);
    checks_armed = 1'b1;
    $display("[%0.3f ns] unit out of reset", $realtime);
  endtask

  // assert a core reset source between edges while a token handshake is offered
  task automatic reset_between_edges(input bit use_pll);
    int tries;
    tries = 0;
    while (!(tok_valid && s_tok_ready) && (tries < 200)) begin
      wait_core(1);
      tries++;
    end
    #(core_period_ns / 2.0 - 0.3);
    if (use_pll) begin
      pll_force_unlock = 1'b1;
    end else begin
      core_rst_n = 1'b0;
    end
    gen_enable = 1'b0;
    #0.02;
    if (tok_ready || noc_wr_ready || tile_valid) begin
      fail($sformatf("reset asserted: tok_ready %b noc_wr_ready %b tile_valid %b did not fall at once",
                     tok_ready, noc_wr_ready, tile_valid));
    end
  endtask

  // Ready outputs after core_rst_n rises between edges with the PLL locked,
  // so the next edge is R1: low at R1 and R2, high at R3 or R4.
  task automatic check_ready_release();
    logic [4:1] tok_seen;
    logic [4:1] noc_seen;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      tok_seen[edge_number] = tok_ready;
      noc_seen[edge_number] = noc_wr_ready;
      @(negedge core_clk_out);
    end
    $display("[%0.3f ns] ready after release at R1..R4: tok_ready %b, noc_wr_ready %b", $realtime,
             {<<{tok_seen}}, {<<{noc_seen}});
    if ((tok_seen[3:1] != 3'b000) || (noc_seen[3:1] != 3'b000)) begin
      fail("core reset release: a ready output high at R1, R2 or R3");
    end
    if (!tok_seen[4] || !noc_seen[4]) begin
      fail("core reset release: a ready output still low at R4");
    end
  endtask

  // runs

  task automatic run_smoke();
    set_config(5, -2);
    preload(0, 63);

    // one 32-block entry at block 0
    $display("[%0.3f ns] smoke: one 32-block entry", $realtime);
    tok_q.push_back(make_entry(0, 0, 32, 1'b1));
    wait_idle(2000, "smoke tile 0");
    if (model.total_beats != 8) begin
      fail($sformatf("smoke: %0d beats, expected 8", model.total_beats));
    end

    // the same with a positive bias, which saturates
    $display("[%0.3f ns] smoke: second tile with RESCALE_BIAS +1", $realtime);
    set_config(5, 1);
    tok_q.push_back(make_entry(1, 0, 32, 1'b1));
    wait_idle(2000, "smoke tile 1");
    check_registers("smoke");
  endtask

  task automatic run_workload();
    real rate;
    set_config(7, -2);
    preload(0, 4095);

    $display("[%0.3f ns] workload: random lists, writes on one cycle in eight", $realtime);
    for (int i = 0; i < 4096; i++) begin
      inflight[i] = 0;
    end
    gen_token_span = 32;
    gen_entries_max = 8;
    gen_count_max = 64;
    gen_block_span = 128;
    gen_shift = 7;
    gen_writes = 1'b1;
    track_inflight = 1'b1;
    ready_mode = 0;
    first_tok_cycle = -1;
    beat_idle_cycles = 0;
    tok_stall_cycles = 0;
    run_gather(4096, 20000, "workload");
    gen_writes = 1'b0;
    wait_writes();

    rate = real'(model.total_blocks) / real'(last_beat_cycle - first_tok_cycle);
    $display("[%0.3f ns] workload: %0d blocks in %0d lists, %0d writes, cycles %0d to %0d", $realtime,
             model.total_blocks, model.total_lists, wr_accepted - 4096, first_tok_cycle, last_beat_cycle);
    $display("[%0.3f ns] workload: %0d beats, no beat on %0d cycles, tok_ready low on %0d offered cycles",
             $realtime, model.total_beats, beat_idle_at_last, tok_stall_cycles);
    $display("FIGURE sustained_blocks_per_cycle %0.3f", rate);
    check_registers("workload");
  endtask

  task automatic run_peak();
    real rate;
    set_config(7, -2);
    preload(0, 2047);

    // one list of sixteen 128-block entries
    $display("[%0.3f ns] peak: 2048 contiguous blocks in one list", $realtime);
    window_low = 256;
    window_high = 1792;
    for (int token = 0; token < 16; token++) begin
      tok_q.push_back(make_entry(token, 0, 128, token == 15));
    end
    wait_idle(3000, "peak");
    rate = real'(window_high_blocks - window_low_blocks) / real'(window_high_cycle - window_low_cycle);
    $display("[%0.3f ns] peak: blocks %0d to %0d in cycles %0d to %0d", $realtime, window_low_blocks,
             window_high_blocks, window_low_cycle, window_high_cycle);
    $display("FIGURE peak_blocks_per_cycle %0.3f", rate);
    if (rate < 3.99) begin
      fail($sformatf("peak: steady-state rate %0.3f blocks per cycle, expected 4", rate));
    end

    // whole tiles over list boundaries
    $display("[%0.3f ns] peak: sixteen 64-block lists", $realtime);
    window_low = model.total_blocks + 128;
    window_high = model.total_blocks + 896;
    window_low_cycle = -1;
    window_high_cycle = -1;
    for (int token = 0; token < 16; token++) begin
      tok_q.push_back(make_entry(token, 64 * (token % 2), 64, 1'b1));
    end
    wait_idle(3000, "peak lists");
    rate = real'(window_high_blocks - window_low_blocks) / real'(window_high_cycle - window_low_cycle);
    $display("[%0.3f ns] peak: whole-tile lists at %0.3f blocks per cycle", $realtime, rate);
    if (rate < 3.99) begin
      fail($sformatf("peak: whole-tile lists at %0.3f blocks per cycle, expected 4", rate));
    end
    check_registers("peak");
  endtask

  task automatic run_short();
    int token;
    set_config(7, -2);
    preload(0, 511);

    // three one-block lists whose 6-bit tags would alias, output held
    $display("[%0.3f ns] short: one-block lists at 0x000, 0x011, 0x022 with tile_ready low", $realtime);
    ready_mode = 1;
    saw_tile_valid = 1'b0;
    tok_q.push_back(make_entry(0, 'h00, 1, 1'b1));
    tok_q.push_back(make_entry(0, 'h11, 1, 1'b1));
    tok_q.push_back(make_entry(0, 'h22, 1, 1'b1));
    wait_core(150);
    if (!saw_tile_valid) begin
      fail("short: no beat presented while tile_ready was low");
    end
    if (tok_q.size() != 0) begin
      fail("short: entries of short lists not taken while tile_ready was low");
    end
    ready_mode = 0;
    wait_idle(500, "short aliasing lists");
    if (model.total_beats != 3) begin
      fail($sformatf("short: %0d beats, expected 3", model.total_beats));
    end

    // twelve one-block lists held, then released
    $display("[%0.3f ns] short: twelve one-block lists with tile_ready low", $realtime);
    ready_mode = 1;
    for (int i = 0; i < 12; i++) begin
      tok_q.push_back(make_entry(rnd_range(0, 3), rnd_range(0, 127), 1, 1'b1));
    end
    wait_core(200);
    ready_mode = 0;
    wait_idle(1000, "short held lists");

    // lists of one-block entries
    $display("[%0.3f ns] short: lists of 70 and 33 one-block entries", $realtime);
    for (int i = 0; i < 70; i++) begin
      tok_q.push_back(make_entry(rnd_range(0, 3), rnd_range(0, 127), 1, i == 69));
    end
    wait_idle(2000, "short 70 one-block entries");
    ready_mode = 2;
    ready_pct = 60;
    for (int i = 0; i < 33; i++) begin
      token = rnd_range(0, 3);
      tok_q.push_back(make_entry(token, rnd_range(0, 127), 1, i == 32));
    end
    wait_idle(2000, "short 33 one-block entries");

    // random short lists under random back-pressure and gaps
    $display("[%0.3f ns] short: random short lists under back-pressure", $realtime);
    gen_token_span = 4;
    gen_entries_max = 3;
    gen_count_max = 6;
    gen_block_span = 128;
    ready_pct = 50;
    tok_gap_pct = 30;
    run_gather(400, 8000, "short random lists");
    ready_mode = 0;
    tok_gap_pct = 0;

    // lists that end on a tile boundary and on a full beat
    tok_q.push_back(make_entry(1, 0, 32, 1'b1));
    tok_q.push_back(make_entry(2, 0, 4, 1'b1));
    tok_q.push_back(make_entry(3, 64, 36, 1'b1));
    wait_idle(1000, "short boundary lists");

    // one-block entries with TOKEN_SHIFT 0, so the token is the whole address
    $display("[%0.3f ns] short: one-block entries over every bank and token bit", $realtime);
    set_config(0, -2);
    for (int place = 0; place < 16; place++) begin
      for (int b = 0; b < 9; b++) begin
        push_write(16 * ((b == 8) ? 255 : (1 << b)) + place, random_elements(), rnd_range(118, 126));
      end
    end
    wait_writes();
    for (int place = 0; place < 16; place++) begin
      for (int b = 0; b < 9; b++) begin
        tok_q.push_back(make_entry(16 * ((b == 8) ? 255 : (1 << b)) + place, 0, 1, b == 8));
      end
    end
    wait_idle(2000, "short full-width tokens");
    set_config(7, -2);
    check_registers("short");
  endtask

  // With tile_ready low, 16 blocks of the other two slices fill the drain
  // window, so slice held takes at most REORDER_DEPTH element reads and its
  // scale credit runs out in the third list. The last block (slice blocked,
  // bank 0) then waits on its written bank behind an older block that waits
  // for credit, so noc_wr_ready must stay high until tile_ready rises. The
  // addresses assume TOKEN_SHIFT 4.
  task automatic credit_wait(input int held, input int blocked);
    int row;
    int cycles;
    int filler;
    int victim;

    ready_mode = 1;
    for (int k = 0; k < 8; k++) begin
      filler = 0;
      for (int slice = 0; slice < 4; slice++) begin
        if ((slice != held) && (slice != blocked)) begin
          tok_q.push_back(make_entry(k, slice, 1, (k == 7) && (filler == 1)));
          filler++;
        end
      end
    end
    for (int k = 0; k < 32; k++) begin
      tok_q.push_back(make_entry(k / 4, 4 * (k % 4) + held, 1, k == 31));
    end
    for (int k = 0; k < 8; k++) begin
      tok_q.push_back(make_entry(8 + k / 4, 4 * (k % 4) + held, 1, k == 7));
    end
    victim = 16 + blocked;
    tok_q.push_back(make_entry(1, blocked, 1, 1'b1));

    // stream writes to the victim's bank with the output held
    row = 16;
    wr_ready_drops = 0;
    for (cycles = 0; cycles < 200; cycles++) begin
      if (wr_q.size() < 2) begin
        push_write((row << 4) + blocked, random_elements(), rnd_range(118, 126));
        row = (row == 255) ? 16 : row + 1;
      end
      wait_core(1);
    end
    if (tok_q.size() != 0) begin
      fail($sformatf("writes: %0d entries not taken with tile_ready low", tok_q.size()));
    end
    if (wr_ready_drops != 0) begin
      fail($sformatf("writes: slices %0d/%0d: noc_wr_ready low on %0d cycles, no oldest block kept by a write",
                     held, blocked, wr_ready_drops));
    end

    // release the output, after which the victim is the oldest and must get through
    ready_mode = 0;
    wr_ready_drops = 0;
    cycles = 0;
    while ((tok_q.size() != 0) || model.busy()) begin
      if (cycles >= 200) begin
        break;
      end
      if (wr_q.size() < 2) begin
        push_write((row << 4) + blocked, random_elements(), rnd_range(118, 126));
        row = (row == 255) ? 16 : row + 1;
      end
      wait_core(1);
      cycles++;
    end
    if (cycles >= 200) begin
      fail($sformatf("writes: slices %0d/%0d: lists not delivered 200 cycles after tile_ready rose", held,
                     blocked));
    end
    if (wr_ready_drops == 0) begin
      fail($sformatf("writes: noc_wr_ready never dropped while block 0x%03h waited on its bank", victim));
    end
    $display("[%0.3f ns] writes: slices %0d/%0d delivered %0d cycles after release, noc_wr_ready low %0d times",
             $realtime, held, blocked, cycles, wr_ready_drops);
    wait_writes();
  endtask

  // rewrite a 32-block tile with scales below 130 and one block at 130
  task automatic prepare_tile(input int base, input int max_block);
    for (int i = 0; i < 32; i++) begin
      push_write(base + i, random_elements(), (base + i == max_block) ? 130 : rnd_range(122, 128));
    end
    wait_writes();
  endtask

  task automatic run_writes();
    int addr;
    int base;
    int victim;
    int offset;
    int cycles;
    int row;
    logic [255:0] data;
    logic [255:0] fresh;

    set_config(7, -2);
    preload(0, 1023);

    // read after write: a write and the entry that reads it at one edge
    $display("[%0.3f ns] writes: read after write", $realtime);
    for (int i = 0; i < 16; i++) begin
      addr = 128 + 16 * (i % 8) + i;
      wait_core(1);
      #0.1;
      push_write(addr, random_elements(), rnd_range(118, 126));
      tok_q.push_back(make_entry(addr >> 7, addr & 127, 1, 1'b1));
      update_drive(1'b0);
      wait_idle(500, "read after write");
    end

    // a write one cycle before its entry, and two writes to one block
    for (int i = 0; i < 8; i++) begin
      addr = 256 + 5 * i;
      push_write(addr, random_elements(), rnd_range(118, 126));
      push_write(addr, random_elements(), rnd_range(118, 126));
      while (wr_q.size() != 0) begin
        wait_core(1);
      end
      #0.1;
      tok_q.push_back(make_entry(addr >> 7, addr & 127, 3, 1'b1));
      update_drive(1'b0);
      wait_idle(500, "two writes then read");
    end
    if (model.late_writes != 0) begin
      fail($sformatf("writes: %0d writes taken after the entry that followed them", model.late_writes));
    end

    // writes to a block of a list in flight: old pair, new pair or flagged
    $display("[%0.3f ns] writes: a block written while its list is in flight", $realtime);
    model.allow_late_writes = 1'b1;
    for (int k = 0; k < 24; k++) begin
      base = 384 + 32 * (k % 12);
      victim = base + ((7 * k + 3) % 32);
      prepare_tile(base, (victim == base) ? base + 1 : base);
      tok_q.push_back(make_entry(base >> 7, base & 127, 32, 1'b1));
      while (tok_q.size() != 0) begin
        wait_core(1);
      end
      wait_core(k);
      data = model.mem_data[victim];
      do begin
        fresh = random_elements();
      end while (element_parity(fresh) == element_parity(data));
      push_write(victim, fresh, (model.mem_word[victim][7:0] == 8'd124) ? 125 : 124);
      wait_idle(1000, "write in flight");
    end
    model.allow_late_writes = 1'b0;
    $display("[%0.3f ns] writes: %0d writes in flight; outcomes old %0d, new %0d, flagged %0d, mixed %0d",
             $realtime, model.late_writes, model.outcome_count[0], model.outcome_count[1],
             model.outcome_count[2],
             model.outcome_count[3]);
    check_registers("writes in flight");
    clear_status();
    model.late_writes = 0;

    // a write stream to slice 0 bank 0 during a gather of 256 contiguous blocks
    $display("[%0.3f ns] writes: one-bank write stream during a gather", $realtime);
    set_config(4, -2);
    preload(0, 255);
    first_tok_cycle = 0;
    wr_ready_drops = 0;
    for (int token = 0; token < 16; token++) begin
      tok_q.push_back(make_entry(token, 0, 16, token == 15));
    end
    row = 16;
    cycles = 0;
    while ((tok_q.size() != 0) || model.busy()) begin
      if (cycles >= 4000) begin
        break;
      end
      if (wr_q.size() < 2) begin
        push_write(row << 4, random_elements(), rnd_range(118, 126));
        row = (row == 255) ? 16 : row + 1;
      end
      wait_core(1);
      cycles++;
    end
    if (cycles >= 4000) begin
      fail("writes: gather did not finish under a one-bank write stream");
    end
    $display("[%0.3f ns] writes: gather finished after %0d cycles, noc_wr_ready low on %0d cycles",
             $realtime, cycles, wr_ready_drops);
    if (wr_ready_drops == 0) begin
      fail("writes: noc_wr_ready never dropped under a one-bank write stream");
    end
    wait_writes();

    // read back some streamed blocks
    for (int r = 16; r < 48; r++) begin
      tok_q.push_back(make_entry(r, 0, 1, r == 47));
    end
    wait_idle(1000, "read back streamed rows");

    // tile starting at A=4 then A=0, slice 0 bank 0 written every cycle
    $display("[%0.3f ns] writes: tile starting at blocks 4 and 0 under a bank-0 write stream", $realtime);
    tok_q.push_back(make_entry(0, 4, 1, 1'b0));
    tok_q.push_back(make_entry(0, 0, 1, 1'b0));
    tok_q.push_back(make_entry(0, 5, 11, 1'b0));
    tok_q.push_back(make_entry(1, 0, 16, 1'b1));

    // the same pair later in the stream and later in its tile, after blocks
    // of the other banks
    for (int k = 1; k < 8; k++) begin
      for (int i = 0; i < ((k == 7) ? 30 : 5 * k); i++) begin
        tok_q.push_back(make_entry(2 + i / 15, 1 + i % 15, 1, 1'b0));
      end
      tok_q.push_back(make_entry(0, 4, 1, 1'b0));
      tok_q.push_back(make_entry(0, 0, 1, 1'b0));
      tok_q.push_back(make_entry(0, 5, 3, 1'b1));
    end
    cycles = 0;
    while ((tok_q.size() != 0) || model.busy()) begin
      if (cycles >= 4000) begin
        break;
      end
      if (wr_q.size() < 2) begin
        push_write(row << 4, random_elements(), rnd_range(118, 126));
        row = (row == 255) ? 16 : row + 1;
      end
      wait_core(1);
      cycles++;
    end
    if (cycles >= 4000) begin
      fail("writes: tiles with blocks 4 and 0 did not finish under a bank-0 write stream");
    end
    $display("[%0.3f ns] writes: finished after %0d cycles", $realtime, cycles);
    wait_writes();

    // every slice held by credit against every slice held by writes
    $display("[%0.3f ns] writes: write streams while the lookahead waits for scale-queue credit",
             $realtime);
    for (int held = 0; held < 4; held++) begin
      for (int blocked = 0; blocked < 4; blocked++) begin
        if (blocked != held) begin
          credit_wait(held, blocked);
        end
      end
    end
    wait_writes();
    check_registers("writes");
  endtask

  task automatic run_errors();
    logic [255:0] data;

    set_config(7, -2);
    preload(0, 1023);

    // element parity by injection
    $display("[%0.3f ns] errors: element parity injection", $realtime);
    set_inject(2'b01);
    push_write(130, random_elements(), 121);
    push_write(131, random_elements(), 122);
    wait_writes();
    set_inject(2'b00);
    tok_q.push_back(make_entry(1, 0, 32, 1'b1));
    wait_idle(1000, "element parity");
    check_registers("element parity");
    clear_status();

    // a bad scale word at the tile maximum zeroes its own block only
    $display("[%0.3f ns] errors: scale-word parity at the tile maximum", $realtime);
    set_inject(2'b10);
    push_write(260, random_elements(), 200);
    wait_writes();
    set_inject(2'b00);
    tok_q.push_back(make_entry(2, 0, 32, 1'b1));
    wait_idle(1000, "scale parity");
    check_registers("scale parity");
    clear_status();

    // token mismatch: a range that runs past its token
    $display("[%0.3f ns] errors: token mismatch", $realtime);
    tok_q.push_back(make_entry(3, 120, 16, 1'b1));
    wait_idle(1000, "token mismatch");
    check_registers("token mismatch");
    clear_status();

    // token mismatch from lane 0 to lane 3 of seven beats in a row, so every
    // lane of every beat slot gets a flagged block, lane 3 from each slice
    $display("[%0.3f ns] errors: token mismatch in every lane of every beat slot", $realtime);
    for (int k = 0; k < 4; k++) begin
      tok_q.push_back(make_entry(3, 124 + k, 32, 1'b1));
    end
    wait_idle(1000, "token mismatch in every lane");
    check_registers("token mismatch in every lane");
    clear_status();

    // token mismatch in the high token bits: the address wraps to token 1
    $display("[%0.3f ns] errors: token mismatch in the high token bits", $realtime);
    for (int b = 5; b < 12; b++) begin
      tok_q.push_back(make_entry(1 + (1 << b), 2 * b, 1, b == 11));
    end
    wait_idle(1000, "high token bits");
    check_registers("high token bits");
    clear_status();

    // NaN elements
    $display("[%0.3f ns] errors: NaN elements", $realtime);
    data = random_elements();
    data[7:0] = 8'h7F;
    data[255:248] = 8'hFF;
    push_write(640, data, 124);
    data = random_elements();
    data[87:80] = 8'hFF;
    push_write(643, data, 126);
    // a NaN in every lane of every slice (address bits 1:0 pick the slice):
    // all 32 lanes of blocks 644 and 647, even lanes of 641 and 642, odd
    // lanes of 645 and 646, each NaN of either sign
    for (int b = 641; b < 648; b++) begin
      if (b == 643) continue;
      data = random_elements();
      for (int lane = 0; lane < 32; lane++) begin
        if ((b == 644) || (b == 647) || ((b < 643) && (lane % 2 == 0)) || ((b > 644) && (lane % 2 == 1))) begin
          data[8*lane +: 8] = (lane % 3 == 0) ? 8'hFF : 8'h7F;
        end
      end
      push_write(b, data, 118 + (b % 8));
    end
    wait_writes();
    tok_q.push_back(make_entry(5, 0, 8, 1'b1));
    wait_idle(1000, "NaN");
    check_registers("NaN");
    clear_status();

    // scale 255 is left out of the maximum
    $display("[%0.3f ns] errors: scale 255", $realtime);
    push_write(770, random_elements(), 255);
    wait_writes();
    tok_q.push_back(make_entry(6, 0, 32, 1'b1));
    wait_idle(1000, "scale 255");
    check_registers("scale 255");
    clear_status();

    // a tile with no usable scale
    $display("[%0.3f ns] errors: tile with no usable scale", $realtime);
    for (int i = 0; i < 4; i++) begin
      push_write(896 + i, random_elements(), 255);
    end
    wait_writes();
    tok_q.push_back(make_entry(7, 0, 4, 1'b1));
    wait_idle(1000, "no usable scale");
    check_registers("no usable scale");
    clear_status();

    // exponent overflow above 254
    $display("[%0.3f ns] errors: tile exponent above 254", $realtime);
    for (int i = 0; i < 8; i++) begin
      push_write(900 + i, random_elements(), (i == 3) ? 254 : 250 + (i % 4));
    end
    wait_writes();
    tok_q.push_back(make_entry(7, 4, 8, 1'b1));
    wait_idle(1000, "exponent overflow");
    check_registers("exponent overflow");
    clear_status();

    // exponent below zero with RESCALE_BIAS +7
    $display("[%0.3f ns] errors: tile exponent below zero", $realtime);
    for (int i = 0; i < 8; i++) begin
      push_write(908 + i, random_elements(), i % 7);
    end
    wait_writes();
    set_config(7, 7);
    tok_q.push_back(make_entry(7, 12, 8, 1'b1));
    wait_idle(1000, "exponent underflow");
    check_registers("exponent underflow");
    clear_status();

    // saturation with RESCALE_BIAS +3
    $display("[%0.3f ns] errors: saturation with RESCALE_BIAS +3", $realtime);
    set_config(7, 3);
    tok_q.push_back(make_entry(7, 20, 24, 1'b1));
    wait_idle(1000, "saturation");
    set_config(7, -2);
    check_registers("saturation");

    // block scales 0 to 7 under a tile maximum of 252, so d - 10 falls below -256
    $display("[%0.3f ns] errors: block scales 245 to 252 below the tile maximum", $realtime);
    for (int i = 0; i < 16; i++) begin
      push_write(944 + i, random_elements(), (i == 5) ? 252 : i % 8);
    end
    wait_writes();
    tok_q.push_back(make_entry(7, 48, 16, 1'b1));
    wait_idle(1000, "wide scale range");
    check_registers("wide scale range");

    // every E4M3 code at shifts from +7 to -15, NaN codes included
    $display("[%0.3f ns] errors: every element code over the bias range", $realtime);
    for (int block = 0; block < 64; block++) begin
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = 8'(32 * (block % 8) + i);
      end
      push_write(960 + block, data, (block == 32) ? 130 : 130 - block / 8);
    end
    wait_writes();
    for (int bias = 7; bias >= -8; bias -= 5) begin
      set_config(7, bias);
      tok_q.push_back(make_entry(7, 64, 32, 1'b0));
      tok_q.push_back(make_entry(7, 96, 32, 1'b1));
      wait_idle(1000, "element codes");
    end
    set_config(7, -2);
    check_registers("element codes");
    clear_status();

    // ERR_COUNT loads on a write and saturates
    $display("[%0.3f ns] errors: ERR_COUNT load and saturation", $realtime);
    reg_write(REG_ERR_COUNT, 32'h0000_FFFE);
    reg_check(REG_ERR_COUNT, 32'h0000_FFFE, "ERR_COUNT load");
    tok_q.push_back(make_entry(3, 125, 6, 1'b1));
    wait_idle(1000, "ERR_COUNT saturation");
    check_registers("ERR_COUNT saturation");

    // ERR_STATUS clears only the bits written as one
    $display("[%0.3f ns] errors: ERR_STATUS write-one-to-clear", $realtime);
    tok_q.push_back(make_entry(6, 0, 4, 1'b1));
    wait_idle(1000, "status bits");
    check_registers("status bits");
    reg_write(REG_ERR_STATUS, 32'h0000_0000);
    check_registers("ERR_STATUS after writing 0");
    reg_write(REG_ERR_STATUS, 32'h0000_0004);
    check_registers("ERR_STATUS after clearing bit 2");
    clear_status();

    // Gather elements of exponent 0 to 3 with RESCALE_BIAS +7. At the
    // default bias they round to zero, and a wrong normal flag would not
    // show. Lane i of the k-th block of each slice holds exponent
    // (i + k) mod 4, and every lane of every slice sees each exponent at
    // d = 7 and once more at d = 6 or 5.
    $display("[%0.3f ns] errors: exponents 0 to 3 in every lane with RESCALE_BIAS +7", $realtime);
    for (int block = 0; block < 32; block++) begin
      data = random_elements();
      for (int i = 0; i < 32; i++) begin
        data[8*i+3 +: 4] = 4'((i + block / 4) % 4);
      end
      push_write(1024 + block, data, (block < 16) ? 140 : 139 - (block / 24));
    end
    wait_writes();
    set_config(7, 7);
    tok_q.push_back(make_entry(8, 0, 32, 1'b1));
    wait_idle(1000, "small elements");
    set_config(7, -2);
    check_registers("small elements");
    check_registers("errors");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int resp;

    set_config(7, -2);
    preload(0, 1023);
    gen_token_span = 8;
    gen_entries_max = 4;
    gen_count_max = 40;
    ready_mode = 2;
    ready_pct = 80;

    // core reset between edges in mid-traffic
    $display("[%0.3f ns] core_reset: traffic, then core_rst_n low between edges", $realtime);
    gen_target = 32'hFFFF_FFFF;
    gen_enable = 1'b1;
    while (model.total_blocks < 300) begin
      wait_core(1);
    end
    reg_check(REG_ERR_STATUS, 32'h0, "core_reset: ERR_STATUS in traffic before the reset");
    reset_between_edges(1'b0);
    push_write(1500, random_elements(), 120);
    wait_core(3);
    tok_q.delete();
    wr_q.delete();
    ahb_access(1'b0, REG_CONFIG, 3'd2, 32'h0, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("core_reset: CONFIG read in reset gave %s", resp_name(resp)));
    end
    reg_check(REG_ID, ID_VALUE, "ID in core reset");
    wait_core(10);

    // token, NoC write and AHB access in the first cycle after the reset ends
    @(negedge core_clk_out);
    #0.1;
    core_rst_n = 1'b1;
    fork
      check_ready_release();
    join_none
    tok_q.push_back(make_entry(0, 3, 20, 1'b1));
    push_write(64, random_elements(), 123);
    update_drive(1'b0);
    ahb_immediate = 1'b1;
    ahb_access(1'b0, REG_CONFIG, 3'd2, 32'h0, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("core_reset: CONFIG read in the first cycle after reset gave %s", resp_name(resp)));
    end
    wait_idle(1000, "first list after reset");
    wait_writes();
    tok_q.push_back(make_entry(64, 0, 1, 1'b1));
    wait_idle(1000, "read of the write after reset");
    reg_check(REG_CONFIG, CONFIG_RESET, "CONFIG after core reset");
    check_registers("after core reset");

    // the unit works again
    set_config(7, -2);
    push_write(64, random_elements(), 123);
    wait_writes();
    gen_enable = 1'b1;
    while (model.total_blocks < 900) begin
      wait_core(1);
    end
    reg_check(REG_ERR_STATUS, 32'h0, "core_reset: ERR_STATUS in traffic before the PLL unlock");

    // PLL unlocked in mid-traffic, and a core reset while unlocked
    $display("[%0.3f ns] core_reset: PLL unlocked between edges", $realtime);
    reset_between_edges(1'b1);
    wait_core(3);
    tok_q.delete();
    wr_q.delete();
    wait_fab(8);
    reg_read(REG_PLL_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("core_reset: PLL_STATUS 0x%0h while unlocked", data));
    end
    reg_expect_error(1'b0, REG_CONFIG, 3'd2, "core register with the PLL unlocked");
    core_rst_n = 1'b0;
    wait_core(10);
    core_rst_n = 1'b1;
    wait_core(10);
    pll_force_unlock = 1'b0;
    tok_q.push_back(make_entry(0, 10, 30, 1'b1));
    wait_core_ready(200);
    wait_idle(1000, "first list after relock");
    reg_check(REG_CONFIG, CONFIG_RESET, "CONFIG after relock");
    check_registers("after relock");

    // core access in flight when the core reset asserts
    $display("[%0.3f ns] core_reset: reset during a core register read", $realtime);
    set_config(7, -2);
    fork
      begin
        ahb_access(1'b0, REG_CONFIG, 3'd2, 32'h0, data, resp);
        if (resp != RESP_ERROR) begin
          fail($sformatf("core_reset: read in flight at reset gave %s, expected ERROR", resp_name(resp)));
        end
      end
      begin
        @(ahb_address_taken);
        #1.5;
        core_rst_n = 1'b0;
        wait_core(10);
        core_rst_n = 1'b1;
      end
    join
    wait_core_ready(200);
    set_config(7, -2);
    run_gather(400, 4000, "traffic after resets");
    check_registers("core_reset");
    $display("[%0.3f ns] core_reset: wt_out checked on %0d cycles", $realtime, wt_checked);
  endtask

  task automatic run_fab_reset();
    logic [31:0] data;
    int resp;
    int unsigned mark;

    set_config(7, -2);
    preload(0, 1023);
    gen_token_span = 8;
    gen_entries_max = 4;
    gen_count_max = 48;
    ready_mode = 0;
    gen_target = 32'hFFFF_FFFF;
    gen_enable = 1'b1;
    while (model.total_blocks < 300) begin
      wait_core(1);
    end

    // fabric reset alone in mid-traffic
    $display("[%0.3f ns] fab_reset: fab_rst_n low in mid-traffic", $realtime);
    mark = model.total_blocks;
    @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    wait_fab(3);
    for (int i = 0; i < 12; i++) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("fab_reset: AHB slave not idle in reset");
      end
      wait_fab(1);
    end
    check_core_period(core_period_ns, "fab_reset");
    if (model.total_blocks == mark) begin
      fail("fab_reset: no tile delivered during the fabric reset");
    end
    @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;

    // a write in the first cycle after the reset ends is ignored
    ahb_immediate = 1'b1;
    ahb_raw(1'b1, REG_CONFIG, 3'd2, 32'h0000_0E03, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("fab_reset: write in the first cycle after reset gave %s, expected OKAY",
                     resp_name(resp)));
    end
    ahb_wait_limit = 40;
    reg_check(REG_CONFIG, 32'h0000_0E07, "CONFIG after a write in the first cycle after fabric reset");
    ahb_wait_limit = 16;
    reg_check(REG_ID, ID_VALUE, "ID after fabric reset");
    reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL after fabric reset");
    reg_check(REG_PLL_STATUS, 32'h3, "PLL_STATUS after fabric reset");
    reg_check(REG_CONFIG, 32'h0000_0E07, "CONFIG kept through fabric reset");
    $display("[%0.3f ns] fab_reset: %0d blocks delivered across the fabric reset", $realtime,
             model.total_blocks - mark);

    // switch to token-0 lists, whose blocks do not depend on TOKEN_SHIFT
    gen_token_span = 1;
    mark = gen_lists;
    while (model.total_lists < mark) begin
      wait_core(1);
    end

    // fabric reset 2 ns after a CONFIG write
    $display("[%0.3f ns] fab_reset: fab_rst_n low 2 ns after a CONFIG write", $realtime);
    mark = model.total_blocks;
    fork
      begin
        ahb_access(1'b1, REG_CONFIG, 3'd2, 32'h0000_0E02, data, resp);
      end
      begin
        @(ahb_address_taken);
        #1.4;
        fab_rst_n = 1'b0;
        wait_fab(6);
        @(negedge fab_clk);
        #0.3;
        fab_rst_n = 1'b1;
        ahb_immediate = 1'b1;
      end
    join
    if (resp != RESP_ABORTED) begin
      fail($sformatf("fab_reset: CONFIG write ended with %s before the fabric reset", resp_name(resp)));
    end

    // a read in the first cycle after the reset ends is ignored
    ahb_raw(1'b0, REG_ID, 3'd2, 32'h0, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("fab_reset: read in the first cycle after reset gave %s, expected OKAY",
                     resp_name(resp)));
    end
    ahb_wait_limit = 40;
    reg_read(REG_CONFIG, data);
    ahb_wait_limit = 16;
    $display("[%0.3f ns] fab_reset: CONFIG reads 0x%08h after the interrupted write", $realtime, data);
    if ((data != 32'h0000_0E07) && (data != 32'h0000_0E02)) begin
      fail($sformatf("fab_reset: CONFIG 0x%08h after the interrupted write, expected 0xE07 or 0xE02", data));
    end
    model.register_write(REG_CONFIG, data);
    wait_core(100);
    if (model.total_blocks == mark) begin
      fail("fab_reset: gather stopped after the interrupted CONFIG write");
    end

    // back to the full range
    set_config(7, -2);
    gen_token_span = 8;
    gen_target = gen_blocks + 400;
    wait_idle(4000, "traffic after fabric resets");
    gen_enable = 1'b0;
    check_registers("fab_reset");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    int resp;

    // reset values
    $display("[%0.3f ns] ahb: reset values", $realtime);
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL reset");
    reg_check(REG_PLL_STATUS, 32'h3, "PLL_STATUS locked");
    reg_check(REG_CONFIG, CONFIG_RESET, "CONFIG reset");
    reg_check(REG_INJECT, 32'h0, "INJECT reset");
    reg_check(REG_ERR_STATUS, 32'h0, "ERR_STATUS reset");
    reg_check(REG_ERR_COUNT, 32'h0, "ERR_COUNT reset");
    reg_check(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT reset");
    reg_check(REG_LIST_COUNT, 32'h0, "LIST_COUNT reset");

    // back-to-back transfers, fabric and core registers mixed
    $display("[%0.3f ns] ahb: pipelined transfers", $realtime);
    ahb_count = 6;
    ahb_addr_q = '{REG_ID, REG_CONFIG, REG_CONFIG, REG_PLL_CTRL, REG_INJECT, REG_ID, 0, 0};
    ahb_write_q = '{0, 1, 0, 0, 0, 0, 0, 0};
    ahb_wdata_q = '{0, 32'h0000_0A05, 0, 0, 0, 0, 0, 0};
    ahb_size_q = '{2, 2, 2, 2, 2, 2, 2, 2};
    ahb_sel_q = '{1, 1, 1, 1, 1, 1, 1, 1};
    ahb_run();
    if ((ahb_resp_q[0] != RESP_OKAY) || (ahb_rdata_q[0] != ID_VALUE) || (ahb_resp_q[1] != RESP_OKAY)
        || (ahb_resp_q[2] != RESP_OKAY) || (ahb_rdata_q[2] != 32'h0000_0A05)
        || (ahb_resp_q[3] != RESP_OKAY) || (ahb_rdata_q[3] != PLL_CTRL_RESET)
        || (ahb_resp_q[4] != RESP_OKAY) || (ahb_rdata_q[4] != 32'h0)
        || (ahb_resp_q[5] != RESP_OKAY) || (ahb_rdata_q[5] != ID_VALUE)) begin
      fail($sformatf("ahb: pipelined transfers gave %s/%s/%s 0x%08h/%s 0x%08h", resp_name(ahb_resp_q[0]),
                     resp_name(ahb_resp_q[1]), resp_name(ahb_resp_q[2]), ahb_rdata_q[2],
                     resp_name(ahb_resp_q[3]), ahb_rdata_q[3]));
    end
    model.register_write(REG_CONFIG, 32'h0000_0A05);

    // read-write fields
    $display("[%0.3f ns] ahb: read-write registers", $realtime);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_check(REG_CONFIG, 32'h0000_0F07, "CONFIG all ones");
    reg_write(REG_CONFIG, 32'h0000_0305);
    reg_check(REG_CONFIG, 32'h0000_0305, "CONFIG 0x305");
    reg_write(REG_INJECT, 32'hFFFF_FFFF);
    reg_check(REG_INJECT, 32'h0000_0003, "INJECT all ones");
    reg_write(REG_INJECT, 32'h0000_0002);
    reg_check(REG_INJECT, 32'h0000_0002, "INJECT 2");
    reg_write(REG_INJECT, 32'h0);
    reg_write(REG_ERR_COUNT, 32'h1234_5678);
    reg_check(REG_ERR_COUNT, 32'h0000_5678, "ERR_COUNT load");
    reg_write(REG_ERR_COUNT, 32'h0);
    reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_ERR_STATUS, 32'h0, "ERR_STATUS write ones when clear");

    // read-only registers refuse writes
    $display("[%0.3f ns] ahb: refused accesses", $realtime);
    reg_expect_error(1'b1, REG_ID, 3'd2, "write to ID");
    reg_expect_error(1'b1, REG_PLL_STATUS, 3'd2, "write to PLL_STATUS");
    reg_expect_error(1'b1, REG_BLOCK_COUNT, 3'd2, "write to BLOCK_COUNT");
    reg_expect_error(1'b1, REG_LIST_COUNT, 3'd2, "write to LIST_COUNT");
    reg_check(REG_ID, ID_VALUE, "ID after write");
    reg_check(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after write");
    reg_check(REG_LIST_COUNT, 32'h0, "LIST_COUNT after write");

    // unmapped addresses
    foreach (ahb_addr_q[i]) begin
      ahb_addr_q[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      case (i)
        0: addr = 12'h00C;
        1: addr = 12'h010;
        2: addr = 12'h0FC;
        3: addr = 12'h118;
        4: addr = 12'h11C;
        5: addr = 12'h200;
        6: addr = 12'h800;
        default: addr = 12'hFFC;
      endcase
      reg_expect_error(1'b0, addr, 3'd2, "unmapped read");
      reg_expect_error(1'b1, addr, 3'd2, "unmapped write");
    end

    // wrong sizes and misaligned words
    reg_expect_error(1'b1, REG_CONFIG, 3'd0, "byte write");
    reg_expect_error(1'b1, REG_CONFIG, 3'd1, "halfword write");
    reg_expect_error(1'b0, REG_CONFIG, 3'd0, "byte read");
    reg_expect_error(1'b0, REG_ID, 3'd1, "halfword read");
    reg_expect_error(1'b1, REG_CONFIG, 3'd3, "doubleword write");
    reg_expect_error(1'b1, REG_CONFIG + 12'd1, 3'd2, "misaligned write");
    reg_expect_error(1'b0, REG_PLL_CTRL + 12'd2, 3'd2, "misaligned read");
    reg_expect_error(1'b1, REG_PLL_CTRL, 3'd1, "halfword PLL_CTRL write");
    reg_check(REG_CONFIG, 32'h0000_0305, "CONFIG after refused writes");
    reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL after refused write");

    // a transfer with hsel low is ignored
    ahb_count = 1;
    ahb_addr_q[0] = REG_CONFIG;
    ahb_write_q[0] = 1'b1;
    ahb_wdata_q[0] = 32'h0000_0001;
    ahb_size_q[0] = 3'd2;
    ahb_sel_q[0] = 1'b0;
    ahb_run();
    if (ahb_resp_q[0] != RESP_OKAY) begin
      fail($sformatf("ahb: unselected transfer gave %s", resp_name(ahb_resp_q[0])));
    end
    reg_check(REG_CONFIG, 32'h0000_0305, "CONFIG after unselected write");

    // counters and write-one-to-clear with one flagged block
    $display("[%0.3f ns] ahb: counters and ERR_STATUS", $realtime);
    set_config(7, -2);
    preload(0, 31);
    push_write(5, random_elements(), 255);
    wait_writes();
    tok_q.push_back(make_entry(0, 0, 8, 1'b1));
    wait_idle(1000, "ahb gather");
    check_registers("ahb gather");
    reg_check(REG_ERR_STATUS, 32'h0000_0010, "ERR_STATUS scale 255");
    reg_write(REG_ERR_STATUS, 32'h0000_0000);
    reg_check(REG_ERR_STATUS, 32'h0000_0010, "ERR_STATUS after writing 0");
    reg_write(REG_ERR_STATUS, 32'h0000_0010);
    reg_check(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing");
    model.status_must = '0;
    model.status_may = '0;

    // core registers during a core reset
    $display("[%0.3f ns] ahb: core registers during a core reset", $realtime);
    core_rst_n = 1'b0;
    wait_fab(8);
    reg_expect_error(1'b0, REG_CONFIG, 3'd2, "CONFIG read in core reset");
    reg_expect_error(1'b1, REG_INJECT, 3'd2, "INJECT write in core reset");
    reg_check(REG_PLL_STATUS, 32'h1, "PLL_STATUS in core reset");
    reg_check(REG_ID, ID_VALUE, "ID in core reset");
    core_rst_n = 1'b1;
    wait_core_ready(200);
    reg_check(REG_CONFIG, CONFIG_RESET, "CONFIG after core reset");

    // FB_DIV changes only while PLL_RESET is already set
    $display("[%0.3f ns] ahb: PLL_CTRL write rule", $realtime);
    reg_write(REG_PLL_CTRL, 32'h0000_0A00);
    reg_check(REG_PLL_CTRL, 32'h0000_0800, "FB_DIV written without PLL_RESET");
    reg_write(REG_PLL_CTRL, 32'h0000_0A01);
    reg_check(REG_PLL_CTRL, 32'h0000_0801, "PLL_RESET set with FB_DIV");
    model.core_reset();
    wait_fab(8);
    reg_check(REG_PLL_STATUS, 32'h0, "PLL_STATUS with the PLL in reset");
    reg_expect_error(1'b0, REG_CONFIG, 3'd2, "CONFIG read with the PLL in reset");
    reg_write(REG_PLL_CTRL, 32'h0000_0A01);
    reg_check(REG_PLL_CTRL, 32'h0000_0A01, "FB_DIV written in PLL reset");
    reg_write(REG_PLL_CTRL, 32'h0000_0A00);
    reg_check(REG_PLL_CTRL, 32'h0000_0A00, "PLL released with FB_DIV 10");
    wait_core_ready(200);
    check_core_period(ref_period_ns / 10.0, "FB_DIV 10");
    reg_check(REG_CONFIG, CONFIG_RESET, "CONFIG after PLL reset");

    // a fabric reset alone keeps PLL_CTRL and the core running
    $display("[%0.3f ns] ahb: fabric reset alone", $realtime);
    set_config(7, -2);
    fab_rst_n = 1'b0;
    wait_fab(10);
    fab_rst_n = 1'b1;
    wait_fab(4);
    reg_check(REG_PLL_CTRL, 32'h0000_0A00, "PLL_CTRL through fabric reset");
    reg_check(REG_PLL_STATUS, 32'h3, "PLL_STATUS through fabric reset");
    reg_check(REG_CONFIG, 32'h0000_0E07, "CONFIG through fabric reset");
    check_core_period(ref_period_ns / 10.0, "after fabric reset");

    // both resets return PLL_CTRL to its reset value
    $display("[%0.3f ns] ahb: both resets", $realtime);
    reg_write(REG_PLL_CTRL, 32'h0000_0A01);
    reg_write(REG_PLL_CTRL, 32'h0000_0801);
    reg_check(REG_PLL_CTRL, 32'h0000_0801, "FB_DIV back to 8 in PLL reset");
    model.core_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_fab(10);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_fab(4);
    reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL after both resets");
    wait_core_ready(200);
    check_core_period(ref_period_ns / 8.0, "after both resets");

    // shift mode forwards scan_clk on core_clk_out
    $display("[%0.3f ns] ahb: scan_mode", $realtime);
    scan_mode = 1'b1;
    #30.0;
    check_core_period(10.0, "scan_mode");

    // shift mode also clocks the register port from scan_clk alone, with
    // fab_clk running and with it stopped
    $display("[%0.3f ns] ahb: register reads on scan_clk, fab_clk running", $realtime);
    ahb_scan_watch = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID on scan_clk");
    reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL on scan_clk");
    reg_check(REG_ID, ID_VALUE, "ID again on scan_clk");
    $display("[%0.3f ns] ahb: register reads on scan_clk, fab_clk stopped", $realtime);
    @(negedge fab_osc);
    fab_stop = 1'b1;
    reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL on scan_clk alone");
    reg_check(REG_ID, ID_VALUE, "ID on scan_clk alone");
    @(negedge scan_clk);
    ahb_scan_watch = 1'b0;
    @(negedge fab_osc);
    fab_stop = 1'b0;
    scan_mode = 1'b0;
    #30.0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_fab(10);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready(200);
    check_core_period(ref_period_ns / 8.0, "after scan_mode");

    // the unit still gathers
    set_config(7, -2);
    tok_q.push_back(make_entry(0, 0, 32, 1'b1));
    wait_idle(1000, "gather after PLL changes");
    check_registers("ahb");
  endtask

  // when the master last saw an address phase taken
  realtime ahb_taken_time = 0.0;
  always @(ahb_address_taken) ahb_taken_time = $realtime;

  // core register write cut by a core_rst_n pulse
  task automatic abort_write(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] reset_value,
                             input real offset, input real width, input string what);
    logic [31:0] data;
    int resp;
    realtime address_edge;

    // drive the address 0.1 ns after a falling edge, so the next rising edge takes it
    @(negedge fab_clk);
    #0.1;
    address_edge = $realtime + 0.525;
    ahb_immediate = 1'b1;
    fork
      ahb_access(1'b1, addr, 3'd2, value, data, resp);
      begin
        #(0.525 + offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
    join
    model.core_reset();
    if ((ahb_taken_time < address_edge + 0.62) || (ahb_taken_time > address_edge + 0.63)) begin
      fail($sformatf("%s: address phase taken %0.3f ns after the planned edge", what,
                     ahb_taken_time - 0.625 - address_edge));
    end
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s: write of 0x%08h with a %0.1f ns reset %0.2f ns after the address phase gave %s",
                     what, value, width, offset, resp_name(resp)));
    end

    // the reset clears a write that reached the register
    wait_core_ready(200);
    reg_read(addr, data);
    if (data != reset_value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h after a %0.1f ns reset %0.2f ns after the address phase, expected 0x%08h",
                     what, addr, data, width, offset, reset_value));
    end
  endtask

  task automatic run_reg_abort();
    real width;
    real offset;
    int trials;

    // CONFIG write cut by a core reset pulse of every width
    trials = 0;
    for (int w = 0; w < 5; w++) begin
      case (w)
        0: width = 0.3;
        1: width = 0.9;
        2: width = 1.5;
        3: width = 2.5;
        default: width = 12.5;
      endcase
      $display("[%0.3f ns] reg_abort: CONFIG write, core_rst_n low for %0.1f ns", $realtime, width);
      for (int k = 0; k < 16; k++) begin
        offset = 0.25 * k;
        reg_write(REG_CONFIG, 32'h0000_0305);
        reg_check(REG_CONFIG, 32'h0000_0305, "reg_abort: CONFIG before the write");
        abort_write(REG_CONFIG, 32'h0000_0607, CONFIG_RESET, offset, width, "reg_abort: CONFIG");
        trials++;
      end
    end

    // INJECT and ERR_COUNT writes cut by a 0.6 ns pulse
    $display("[%0.3f ns] reg_abort: INJECT and ERR_COUNT writes, core_rst_n low for 0.6 ns", $realtime);
    for (int k = 0; k < 16; k++) begin
      offset = 0.25 * k;
      reg_write(REG_INJECT, 32'h0000_0002);
      reg_check(REG_INJECT, 32'h0000_0002, "reg_abort: INJECT before the write");
      abort_write(REG_INJECT, 32'h0000_0001, 32'h0, offset, 0.6, "reg_abort: INJECT");
      reg_write(REG_ERR_COUNT, 32'h0000_1111);
      reg_check(REG_ERR_COUNT, 32'h0000_1111, "reg_abort: ERR_COUNT before the write");
      abort_write(REG_ERR_COUNT, 32'h0000_4321, 32'h0, offset, 0.6, "reg_abort: ERR_COUNT");
      trials += 2;
    end
    $display("[%0.3f ns] reg_abort: %0d writes cut by a core reset", $realtime, trials);

    // the unit still gathers
    set_config(7, -2);
    preload(0, 63);
    tok_q.push_back(make_entry(0, 0, 64, 1'b1));
    wait_idle(1000, "reg_abort gather");
    check_registers("reg_abort");
  endtask

  task automatic run_pll_restart();
    real width;
    real phase;

    // the clock started at power-up with FB_DIV 8 and has not changed since
    $display("[%0.3f ns] pll_restart: core clock started at %0.3f ns with period %0.4f ns", $realtime,
             clk_start_time, clk_period_seen);
    if ((clk_period_seen < 0.99 * ref_period_ns / 8.0) || (clk_period_seen > 1.01 * ref_period_ns / 8.0)) begin
      fail($sformatf("pll_restart: core clock started at power-up with period %0.4f ns, expected %0.4f ns",
                     clk_period_seen, ref_period_ns / 8.0));
    end

    for (int trial = 0; trial < 8; trial++) begin
      // FB_DIV 12 by the documented sequence
      $display("[%0.3f ns] pll_restart: trial %0d, FB_DIV 12", $realtime, trial);
      reg_write(REG_PLL_CTRL, 32'h0000_0801);
      model.core_reset();
      reg_write(REG_PLL_CTRL, 32'h0000_0C01);
      reg_check(REG_PLL_CTRL, 32'h0000_0C01, "pll_restart: FB_DIV 12 in PLL reset");
      reg_write(REG_PLL_CTRL, 32'h0000_0C00);
      wait_core_ready(200);
      check_core_period(ref_period_ns / 12.0, "pll_restart: FB_DIV 12");
      reg_check(REG_CONFIG, CONFIG_RESET, "pll_restart: CONFIG after the PLL restart");

      // both resets together, three to six fab_clk cycles, with the core clock running
      width = 1.25 * (3 + trial % 4);
      phase = 0.15 + 0.3 * (trial / 2);
      $display("[%0.3f ns] pll_restart: both resets low for %0.2f ns, %0.2f ns after a fab_clk edge", $realtime,
               width, phase);
      @(posedge fab_clk);
      #(phase);
      fab_rst_n = 1'b0;
      core_rst_n = 1'b0;
      model.core_reset();
      #(width);
      fab_rst_n = 1'b1;
      core_rst_n = 1'b1;
      wait_fab(4);
      wait_core_ready(200);
      reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, "pll_restart: PLL_CTRL after both resets");
      reg_check(REG_PLL_STATUS, 32'h3, "pll_restart: PLL_STATUS after both resets");
      check_core_period(ref_period_ns / 8.0, "pll_restart: after both resets");
    end

    // the unit still gathers
    set_config(7, -2);
    preload(0, 63);
    tok_q.push_back(make_entry(0, 0, 64, 1'b1));
    wait_idle(1000, "pll_restart gather");
    check_registers("pll_restart");
  endtask

  // main sequence and watchdog

  initial begin
    int unsigned seed;
    for (int i = 0; i < 4096; i++) begin
      inflight[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    seed = 32'h1234_5678;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed ^ (32'(test_name[i]) << (8 * (i % 4)));
    end
    random = new(seed);
    $display("BENCH run %s, ref_clk %0.3f ns", test_name, ref_period_ns);

    bring_up();
    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "peak": run_peak();
      "short": run_short();
      "writes": run_writes();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "ahb": run_ahb();
      "reg_abort": run_reg_abort();
      "pll_restart": run_pll_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0.3f ns] %s: %0d blocks, %0d lists, %0d beats checked, wt_out checked on %0d cycles",
             $realtime, test_name, model.total_blocks, model.total_lists, model.total_beats, wt_checked);
    finish_run();
  end

  initial begin
    #200000.0;
    fail("watchdog: run exceeded 200 us");
    finish_run();
  end

endmodule
