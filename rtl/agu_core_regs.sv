// Core register file

module agu_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [2:0]  acc_index,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,

  input  logic [3:0]  st_parity,
  input  logic [3:0]  st_sparity,
  input  logic [3:0]  st_token,
  input  logic [3:0]  st_nan,
  input  logic [3:0]  st_scale,
  input  logic [3:0]  st_tag,
  input  logic [2:0]  ev_blocks,
  input  logic [2:0]  ev_block_errors,
  input  logic        ev_list,
  input  logic        ev_protocol,
  input  logic        ev_overflow,

  output logic [2:0]  cfg_token_shift,
  output logic [3:0]  cfg_bias,
  output logic [1:0]  cfg_inject
);

  localparam logic [2:0] IDX_CONFIG = 3'd0;
  localparam logic [2:0] IDX_INJECT = 3'd1;
  localparam logic [2:0] IDX_ERR_STATUS = 3'd2;
  localparam logic [2:0] IDX_ERR_COUNT = 3'd3;
  localparam logic [2:0] IDX_BLOCK_COUNT = 3'd4;

  logic [6:0]  err_event_q;
  logic [2:0]  blocks_q;
  logic [2:0]  block_errors_q;
  logic        list_q;

  logic [6:0]  err_status_q;
  logic [15:0] err_count_q;
  logic [31:0] block_count_q;
  logic [31:0] list_count_q;

  logic        write_config;
  logic        write_inject;
  logic        write_err_status;
  logic        write_err_count;
  logic [16:0] err_count_sum;

  // register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event_q <= 7'd0;
      blocks_q <= 3'd0;
      block_errors_q <= 3'd0;
      list_q <= 1'b0;
    end else begin
      err_event_q[0] <= |st_parity;
      err_event_q[1] <= |st_sparity;
      err_event_q[2] <= |st_token;
      err_event_q[3] <= |st_nan;
      err_event_q[4] <= |st_scale;
      err_event_q[5] <= (|st_tag) | ev_protocol;
      err_event_q[6] <= ev_overflow;
      blocks_q <= ev_blocks;
      block_errors_q <= ev_block_errors;
      list_q <= ev_list;
    end
  end

  // decode writes
  assign write_config = acc_valid & acc_write & (acc_index == IDX_CONFIG);
  assign write_inject = acc_valid & acc_write & (acc_index == IDX_INJECT);
  assign write_err_status = acc_valid & acc_write & (acc_index == IDX_ERR_STATUS);
  assign write_err_count = acc_valid & acc_write & (acc_index == IDX_ERR_COUNT);

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_token_shift <= 3'd0;
      cfg_bias <= 4'hE;
      cfg_inject <= 2'b00;
    end else begin
      if (write_config) begin
        cfg_token_shift <= acc_wdata[2:0];
        cfg_bias <= acc_wdata[11:8];
      end
      if (write_inject) begin
        cfg_inject <= acc_wdata[1:0];
      end
    end
  end

  // Sticky errors. An event in the cycle of its write-one-to-clear wins,
  // so no error is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status_q <= 7'd0;
    end else if (write_err_status) begin
      err_status_q <= (err_status_q & ~acc_wdata[6:0]) | err_event_q;
    end else begin
      err_status_q <= err_status_q | err_event_q;
    end
  end

  // Error count, saturating. A write loads the written value, and the
  // block errors of that cycle are not counted.
  assign err_count_sum = {1'b0, err_count_q} + {14'd0, block_errors_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_q <= 16'd0;
    end else if (write_err_count) begin
      err_count_q <= acc_wdata[15:0];
    end else if (err_count_sum[16]) begin
      err_count_q <= 16'hFFFF;
    end else begin
      err_count_q <= err_count_sum[15:0];
    end
  end

  // delivery counts, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count_q <= 32'd0;
      list_count_q <= 32'd0;
    end else begin
      block_count_q <= block_count_q + {29'd0, blocks_q};
      list_count_q <= list_count_q + {31'd0, list_q};
    end
  end

  // Read mux. The slave never sends an index above 5 (LIST_COUNT), so
  // LIST_COUNT takes the default arm.
  always_comb begin
    case (acc_index)
      IDX_CONFIG: acc_rdata = {20'd0, cfg_bias, 5'd0, cfg_token_shift};
      IDX_INJECT: acc_rdata = {30'd0, cfg_inject};
      IDX_ERR_STATUS: acc_rdata = {25'd0, err_status_q};
      IDX_ERR_COUNT: acc_rdata = {16'd0, err_count_q};
      IDX_BLOCK_COUNT: acc_rdata = block_count_q;
      default: acc_rdata = list_count_q;
    endcase
  end

endmodule
