// Bootes-AGU top level

module bootes_agu (
  input  logic          ref_clk,
  input  logic          fab_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          fab_rst_n,
  output logic          core_clk_out,

  input  logic          noc_wr_valid,
  output logic          noc_wr_ready,
  input  logic [11:0]   noc_wr_addr,
  input  logic [255:0]  noc_wr_data,
  input  logic [7:0]    noc_wr_scale,

  input  logic          tok_valid,
  output logic          tok_ready,
  input  logic [31:0]   tok_data,

  output logic          tile_valid,
  input  logic          tile_ready,
  output logic [1023:0] tile_data,
  output logic [7:0]    tile_exp,
  output logic [3:0]    tile_mask,
  output logic          tile_end,
  output logic          tile_last,
  output logic [3:0]    tile_error,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  input  logic [516:0]  wt_in,
  output logic [516:0]  wt_out,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // clocks and resets
  logic          pll_clk;
  logic          pll_lock;
  logic          pll_reset;
  logic [5:0]    pll_fb_div;
  logic          core_clk;
  logic          fab_clk_int;
  logic          core_rst_in_n;
  logic          core_rst_async_n;
  logic          core_rst_slice_n;
  logic          fab_rst_async_n;
  logic          pll_lock_fab;
  logic          core_ready_fab;
  logic          core_rst_pin_fab_n;
  logic          pll_ctrl_rst_n;

  // register access
  logic          xfer_start;
  logic          xfer_abort;
  logic          xfer_write;
  logic [2:0]    xfer_index;
  logic [31:0]   xfer_wdata;
  logic          xfer_idle;
  logic          xfer_done;
  logic [31:0]   xfer_rdata;
  logic          acc_valid;
  logic          acc_write;
  logic [2:0]    acc_index;
  logic [31:0]   acc_wdata;
  logic [31:0]   acc_rdata;
  logic [2:0]    cfg_token_shift;
  logic [3:0]    cfg_bias;
  logic [1:0]    cfg_inject;

  // writes
  logic          wr_hold;
  logic          claim_valid;
  logic [1:0]    claim_slice;
  logic [1:0]    claim_bank;
  logic [3:0]    wr_valid;
  logic [1:0]    wr_bank;
  logic [7:0]    wr_row;
  logic [255:0]  wr_data;
  logic [7:0]    wr_scale;
  logic [11:0]   wr_token;

  // gather to slices, slice s at [s]
  logic [3:0]    rd_valid;
  logic [7:0]    rd_bank;
  logic [31:0]   rd_row;
  logic [31:0]   rd_tag;
  logic [19:0]   rd_beat;
  logic [47:0]   rd_token;
  logic [3:0]    sc_valid;
  logic [7:0]    sc_bank;
  logic [31:0]   sc_row;
  logic [31:0]   sc_tag;
  logic [3:0]    sc_ret_valid;
  logic [3:0]    sc_ret_ok;
  logic [31:0]   sc_ret_scale;
  logic [11:0]   sc_ret_tile;
  logic          ex_valid;
  logic [2:0]    ex_tile;
  logic [7:0]    ex_scale;
  logic [4:0]    dr_head;
  logic [3:0]    dr_valid;
  logic [1023:0] dr_data;
  logic [3:0]    dr_error;

  // events
  logic [3:0]    st_parity;
  logic [3:0]    st_sparity;
  logic [3:0]    st_token;
  logic [3:0]    st_nan;
  logic [3:0]    st_scale;
  logic [3:0]    st_tag;
  logic [2:0]    ev_blocks;
  logic [2:0]    ev_block_errors;
  logic          ev_list;
  logic          ev_protocol;
  logic          ev_overflow;

  // weight bus
  logic [516:0]  wt_stage0;
  logic [516:0]  wt_stage1;

  // PLL
  core_pll u_pll (
    .REF_CLK (ref_clk),
    .RESET   (pll_reset),
    .FB_DIV  (pll_fb_div),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock)
  );

  // clock muxes for scan
  agu_clock_mux u_core_clk_mux (
    .clk_func    (pll_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clk)
  );

  agu_clock_mux u_fab_clk_mux (
    .clk_func    (fab_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (fab_clk_int)
  );

  agu_clock_buf u_core_clk_out_buf (
    .clk_in  (core_clk),
    .clk_out (core_clk_out)
  );

  // core reset, held while the PLL is unlocked
  assign core_rst_in_n = core_rst_n & pll_lock;

  // the slices' reset comes through an OR gate of its own, so that it
  // reaches the four slice pins without the buffer tree of the spine's
  // registers (doc/budgets.rst, reset inputs)
  agu_reset_sync #(.COPIES(2)) u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n ({core_rst_slice_n, core_rst_async_n})
  );

  agu_reset_sync u_fab_rst_sync (
    .clk       (fab_clk_int),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_async_n)
  );

  // core status seen from the fabric domain
  agu_sync u_lock_fab_sync (
    .clk (fab_clk_int),
    .d   (pll_lock),
    .q   (pll_lock_fab)
  );

  // Take the core reset pin into the fabric domain with an asynchronous
  // assert, so that PLL control is in reset from power-up on, before any
  // clock edge.
  agu_reset_sync u_core_rst_fab_sync (
    .clk       (fab_clk_int),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_pin_fab_n)
  );

  // PLL control is reset only when both domain resets are asserted
  assign pll_ctrl_rst_n = fab_rst_async_n | core_rst_pin_fab_n;

  // weight bus stations, bottom, centre and top of the spine
  agu_wt_station u_wt_station0 (
    .clk (core_clk),
    .d   (wt_in),
    .q   (wt_stage0)
  );

  agu_wt_station u_wt_station1 (
    .clk (core_clk),
    .d   (wt_stage0),
    .q   (wt_stage1)
  );

  agu_wt_station u_wt_station2 (
    .clk (core_clk),
    .d   (wt_stage1),
    .q   (wt_out)
  );

  // registers
  agu_ahb_slave u_ahb_slave (
    .clk            (fab_clk_int),
    .rst_n          (fab_rst_async_n),
    .pll_ctrl_rst_n (pll_ctrl_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .pll_reset      (pll_reset),
    .pll_fb_div     (pll_fb_div),
    .pll_lock       (pll_lock_fab),
    .core_ready     (core_ready_fab),
    .xfer_start     (xfer_start),
    .xfer_abort     (xfer_abort),
    .xfer_write     (xfer_write),
    .xfer_index     (xfer_index),
    .xfer_wdata     (xfer_wdata),
    .xfer_idle      (xfer_idle),
    .xfer_done      (xfer_done),
    .xfer_rdata     (xfer_rdata)
  );

  agu_reg_crossing u_reg_crossing (
    .fab_clk    (fab_clk_int),
    .fab_rst_n  (fab_rst_async_n),
    .core_ready (core_ready_fab),
    .start      (xfer_start),
    .abort      (xfer_abort),
    .write      (xfer_write),
    .index      (xfer_index),
    .wdata      (xfer_wdata),
    .idle       (xfer_idle),
    .done       (xfer_done),
    .rdata      (xfer_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_async_n),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_index  (acc_index),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  agu_core_regs u_core_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_async_n),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_index       (acc_index),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .st_parity       (st_parity),
    .st_sparity      (st_sparity),
    .st_token        (st_token),
    .st_nan          (st_nan),
    .st_scale        (st_scale),
    .st_tag          (st_tag),
    .ev_blocks       (ev_blocks),
    .ev_block_errors (ev_block_errors),
    .ev_list         (ev_list),
    .ev_protocol     (ev_protocol),
    .ev_overflow     (ev_overflow),
    .cfg_token_shift (cfg_token_shift),
    .cfg_bias        (cfg_bias),
    .cfg_inject      (cfg_inject)
  );

  // NoC writes
  agu_write_path u_write_path (
    .clk             (core_clk),
    .rst_n           (core_rst_async_n),
    .rst_async_n     (core_rst_async_n),
    .noc_wr_valid    (noc_wr_valid),
    .noc_wr_ready    (noc_wr_ready),
    .noc_wr_addr     (noc_wr_addr),
    .noc_wr_data     (noc_wr_data),
    .noc_wr_scale    (noc_wr_scale),
    .cfg_token_shift (cfg_token_shift),
    .wr_hold         (wr_hold),
    .claim_valid     (claim_valid),
    .claim_slice     (claim_slice),
    .claim_bank      (claim_bank),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_scale        (wr_scale),
    .wr_token        (wr_token)
  );

  // schedulers, reducer and beat buffer
  agu_gather u_gather (
    .clk             (core_clk),
    .rst_n           (core_rst_async_n),
    .rst_async_n     (core_rst_async_n),
    .scan_en         (scan_en),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_data        (tok_data),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tile_data),
    .tile_exp        (tile_exp),
    .tile_mask       (tile_mask),
    .tile_end        (tile_end),
    .tile_last       (tile_last),
    .tile_error      (tile_error),
    .cfg_token_shift (cfg_token_shift),
    .cfg_bias        (cfg_bias),
    .claim_valid     (claim_valid),
    .claim_slice     (claim_slice),
    .claim_bank      (claim_bank),
    .wr_hold         (wr_hold),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_row          (rd_row),
    .rd_tag          (rd_tag),
    .rd_beat         (rd_beat),
    .rd_token        (rd_token),
    .sc_valid        (sc_valid),
    .sc_bank         (sc_bank),
    .sc_row          (sc_row),
    .sc_tag          (sc_tag),
    .sc_ret_valid    (sc_ret_valid),
    .sc_ret_ok       (sc_ret_ok),
    .sc_ret_scale    (sc_ret_scale),
    .sc_ret_tile     (sc_ret_tile),
    .ex_valid        (ex_valid),
    .ex_tile         (ex_tile),
    .ex_scale        (ex_scale),
    .dr_head         (dr_head),
    .dr_valid        (dr_valid),
    .dr_data         (dr_data),
    .dr_error        (dr_error),
    .ev_blocks       (ev_blocks),
    .ev_block_errors (ev_block_errors),
    .ev_list         (ev_list),
    .ev_protocol     (ev_protocol),
    .ev_overflow     (ev_overflow)
  );

  // slices
  agu_slice u_slice0 (
    .clk          (core_clk),
    .rst_n        (core_rst_slice_n),
    .wr_valid     (wr_valid[0]),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_scale     (wr_scale),
    .wr_token     (wr_token),
    .rd_valid     (rd_valid[0]),
    .rd_bank      (rd_bank[1:0]),
    .rd_row       (rd_row[7:0]),
    .rd_tag       (rd_tag[7:0]),
    .rd_beat      (rd_beat[4:0]),
    .rd_token     (rd_token[11:0]),
    .sc_valid     (sc_valid[0]),
    .sc_bank      (sc_bank[1:0]),
    .sc_row       (sc_row[7:0]),
    .sc_tag       (sc_tag[7:0]),
    .sc_ret_valid (sc_ret_valid[0]),
    .sc_ret_ok    (sc_ret_ok[0]),
    .sc_ret_scale (sc_ret_scale[7:0]),
    .sc_ret_tile  (sc_ret_tile[2:0]),
    .ex_valid     (ex_valid),
    .ex_tile      (ex_tile),
    .ex_scale     (ex_scale),
    .dr_head      (dr_head),
    .dr_valid     (dr_valid[0]),
    .dr_data      (dr_data[255:0]),
    .dr_error     (dr_error[0]),
    .cfg_bias     (cfg_bias),
    .cfg_inject   (cfg_inject),
    .st_parity    (st_parity[0]),
    .st_sparity   (st_sparity[0]),
    .st_token     (st_token[0]),
    .st_nan       (st_nan[0]),
    .st_scale     (st_scale[0]),
    .st_tag       (st_tag[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2:0]),
    .scan_out     (scan_out[2:0])
  );

  agu_slice u_slice1 (
    .clk          (core_clk),
    .rst_n        (core_rst_slice_n),
    .wr_valid     (wr_valid[1]),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_scale     (wr_scale),
    .wr_token     (wr_token),
    .rd_valid     (rd_valid[1]),
    .rd_bank      (rd_bank[3:2]),
    .rd_row       (rd_row[15:8]),
    .rd_tag       (rd_tag[15:8]),
    .rd_beat      (rd_beat[9:5]),
    .rd_token     (rd_token[23:12]),
    .sc_valid     (sc_valid[1]),
    .sc_bank      (sc_bank[3:2]),
    .sc_row       (sc_row[15:8]),
    .sc_tag       (sc_tag[15:8]),
    .sc_ret_valid (sc_ret_valid[1]),
    .sc_ret_ok    (sc_ret_ok[1]),
    .sc_ret_scale (sc_ret_scale[15:8]),
    .sc_ret_tile  (sc_ret_tile[5:3]),
    .ex_valid     (ex_valid),
    .ex_tile      (ex_tile),
    .ex_scale     (ex_scale),
    .dr_head      (dr_head),
    .dr_valid     (dr_valid[1]),
    .dr_data      (dr_data[511:256]),
    .dr_error     (dr_error[1]),
    .cfg_bias     (cfg_bias),
    .cfg_inject   (cfg_inject),
    .st_parity    (st_parity[1]),
    .st_sparity   (st_sparity[1]),
    .st_token     (st_token[1]),
    .st_nan       (st_nan[1]),
    .st_scale     (st_scale[1]),
    .st_tag       (st_tag[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:3]),
    .scan_out     (scan_out[5:3])
  );

  agu_slice u_slice2 (
    .clk          (core_clk),
    .rst_n        (core_rst_slice_n),
    .wr_valid     (wr_valid[2]),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_scale     (wr_scale),
    .wr_token     (wr_token),
    .rd_valid     (rd_valid[2]),
    .rd_bank      (rd_bank[5:4]),
    .rd_row       (rd_row[23:16]),
    .rd_tag       (rd_tag[23:16]),
    .rd_beat      (rd_beat[14:10]),
    .rd_token     (rd_token[35:24]),
    .sc_valid     (sc_valid[2]),
    .sc_bank      (sc_bank[5:4]),
    .sc_row       (sc_row[23:16]),
    .sc_tag       (sc_tag[23:16]),
    .sc_ret_valid (sc_ret_valid[2]),
    .sc_ret_ok    (sc_ret_ok[2]),
    .sc_ret_scale (sc_ret_scale[23:16]),
    .sc_ret_tile  (sc_ret_tile[8:6]),
    .ex_valid     (ex_valid),
    .ex_tile      (ex_tile),
    .ex_scale     (ex_scale),
    .dr_head      (dr_head),
    .dr_valid     (dr_valid[2]),
    .dr_data      (dr_data[767:512]),
    .dr_error     (dr_error[2]),
    .cfg_bias     (cfg_bias),
    .cfg_inject   (cfg_inject),
    .st_parity    (st_parity[2]),
    .st_sparity   (st_sparity[2]),
    .st_token     (st_token[2]),
    .st_nan       (st_nan[2]),
    .st_scale     (st_scale[2]),
    .st_tag       (st_tag[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:6]),
    .scan_out     (scan_out[8:6])
  );

  agu_slice u_slice3 (
    .clk          (core_clk),
    .rst_n        (core_rst_slice_n),
    .wr_valid     (wr_valid[3]),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_scale     (wr_scale),
    .wr_token     (wr_token),
    .rd_valid     (rd_valid[3]),
    .rd_bank      (rd_bank[7:6]),
    .rd_row       (rd_row[31:24]),
    .rd_tag       (rd_tag[31:24]),
    .rd_beat      (rd_beat[19:15]),
    .rd_token     (rd_token[47:36]),
    .sc_valid     (sc_valid[3]),
    .sc_bank      (sc_bank[7:6]),
    .sc_row       (sc_row[31:24]),
    .sc_tag       (sc_tag[31:24]),
    .sc_ret_valid (sc_ret_valid[3]),
    .sc_ret_ok    (sc_ret_ok[3]),
    .sc_ret_scale (sc_ret_scale[31:24]),
    .sc_ret_tile  (sc_ret_tile[11:9]),
    .ex_valid     (ex_valid),
    .ex_tile      (ex_tile),
    .ex_scale     (ex_scale),
    .dr_head      (dr_head),
    .dr_valid     (dr_valid[3]),
    .dr_data      (dr_data[1023:768]),
    .dr_error     (dr_error[3]),
    .cfg_bias     (cfg_bias),
    .cfg_inject   (cfg_inject),
    .st_parity    (st_parity[3]),
    .st_sparity   (st_sparity[3]),
    .st_token     (st_token[3]),
    .st_nan       (st_nan[3]),
    .st_scale     (st_scale[3]),
    .st_tag       (st_tag[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:9]),
    .scan_out     (scan_out[11:9])
  );

  // Top chains are stitched after placement and drive scan_out[15:12]
  // only then.
  assign scan_out[15:12] = 4'b0000;

endmodule
