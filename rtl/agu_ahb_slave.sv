// AHB-Lite register slave

module agu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pll_ctrl_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        pll_reset,
  output logic [5:0]  pll_fb_div,
  input  logic        pll_lock,
  input  logic        core_ready,

  output logic        xfer_start,
  output logic        xfer_abort,
  output logic        xfer_write,
  output logic [2:0]  xfer_index,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_idle,
  input  logic        xfer_done,
  input  logic [31:0] xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4147_5501;

  logic        transfer;
  logic        word_access;
  logic        sel_id;
  logic        sel_pll_ctrl;
  logic        sel_pll_status;
  logic        sel_core;
  logic        core_read_only;
  logic        read_only;
  logic        mapped;
  logic        core_ok;
  logic        access_error;
  logic        fabric_access;
  logic        core_access;

  logic        pll_write_q;
  logic        pll_reset_next;
  logic [5:0]  pll_fb_div_next;
  logic [1:0]  pll_restart_q;
  logic        pll_reset_held;
  logic [31:0] fabric_rdata;

  logic        core_pending_q;
  logic        core_started_q;
  logic        core_write_q;
  logic [2:0]  core_index_q;
  logic        core_fail;

  logic        error_second_q;

  // address phase decode
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign sel_id = ahb_haddr[11:2] == 10'h000;
  assign sel_pll_ctrl = ahb_haddr[11:2] == 10'h001;
  assign sel_pll_status = ahb_haddr[11:2] == 10'h002;
  assign sel_core = (ahb_haddr[11:5] == 7'h08) && (ahb_haddr[4:2] <= 3'd5);
  assign core_read_only = ahb_haddr[4:2] >= 3'd4;
  assign read_only = sel_id || sel_pll_status || (sel_core && core_read_only);
  assign mapped = sel_id || sel_pll_ctrl || sel_pll_status || sel_core;
  assign core_ok = pll_lock && core_ready;

  assign access_error = !word_access || !mapped || (ahb_hwrite && read_only) || (sel_core && !core_ok);
  assign fabric_access = transfer && !access_error && !sel_core;
  assign core_access = transfer && !access_error && sel_core;

  // PLL control, written in the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_write_q <= 1'b0;
    end else begin
      pll_write_q <= fabric_access && ahb_hwrite && sel_pll_ctrl;
    end
  end

  // FB_DIV takes a write only while PLL_RESET is already 1. While the
  // restart after a reset runs, PLL_CTRL holds its reset value, although
  // the RESET pin is still high. A data phase that meets a fabric reset
  // writes nothing.
  always_comb begin
    pll_reset_held = pll_reset && (pll_restart_q == 2'd0);
    pll_reset_next = pll_reset_held;
    pll_fb_div_next = (pll_restart_q == 2'd0) ? pll_fb_div : 6'd8;
    if (pll_write_q && rst_n) begin
      pll_reset_next = ahb_hwdata[0];
      if (pll_reset_held) begin
        pll_fb_div_next = ahb_hwdata[13:8];
      end
    end
  end

  // Reset PLL control only when the core reset is asserted as well, so
  // that a fabric reset alone leaves the core clock running. The reset
  // raises RESET, the first edge after it sets FB_DIV to 8, and only a
  // later edge lowers RESET, because FB_DIV may change only while the
  // RESET pin is high.
  always_ff @(posedge clk) begin
    if (!pll_ctrl_rst_n) begin
      pll_reset <= 1'b1;
      pll_restart_q <= 2'd2;
    end else if (pll_restart_q == 2'd2) begin
      pll_fb_div <= 6'd8;
      pll_restart_q <= 2'd1;
    end else begin
      pll_reset <= pll_reset_next;
      pll_fb_div <= pll_fb_div_next;
      pll_restart_q <= 2'd0;
    end
  end

  // Read fabric registers. PLL_CTRL returns its next value, so a read
  // right behind a write sees that write.
  always_comb begin
    fabric_rdata = 32'd0;
    if (sel_id) begin
      fabric_rdata = ID_VALUE;
    end
    if (sel_pll_ctrl) begin
      fabric_rdata = {18'd0, pll_fb_div_next, 7'd0, pll_reset_next};
    end
    if (sel_pll_status) begin
      fabric_rdata = {30'd0, core_ready, pll_lock};
    end
  end

  // core access through the crossing
  assign core_fail = core_pending_q && !core_ok;
  assign xfer_start = core_pending_q && !core_started_q && core_ok && xfer_idle && rst_n;
  assign xfer_abort = core_fail && core_started_q && rst_n;
  assign xfer_write = core_write_q;
  assign xfer_index = core_index_q;
  assign xfer_wdata = ahb_hwdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_pending_q <= 1'b0;
      core_started_q <= 1'b0;
    end else if (core_access) begin
      core_pending_q <= 1'b1;
      core_started_q <= 1'b0;
    end else if (core_fail || (core_started_q && xfer_done)) begin
      core_pending_q <= 1'b0;
      core_started_q <= 1'b0;
    end else if (xfer_start) begin
      core_started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      core_write_q <= ahb_hwrite;
      core_index_q <= ahb_haddr[4:2];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      error_second_q <= 1'b0;
    end else if (error_second_q) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
      error_second_q <= 1'b0;
    end else if (transfer && access_error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
      error_second_q <= 1'b1;
    end else if (core_fail) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
      error_second_q <= 1'b1;
    end else if (core_access) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (core_pending_q && !(core_started_q && xfer_done)) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (fabric_access && !ahb_hwrite) begin
      ahb_hrdata <= fabric_rdata;
    end else if (core_pending_q && core_started_q && xfer_done && !core_write_q) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

endmodule
