// NoC write path

module agu_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  input  logic         noc_wr_valid,
  output logic         noc_wr_ready,
  input  logic [11:0]  noc_wr_addr,
  input  logic [255:0] noc_wr_data,
  input  logic [7:0]   noc_wr_scale,

  input  logic [2:0]   cfg_token_shift,
  input  logic         wr_hold,

  output logic         claim_valid,
  output logic [1:0]   claim_slice,
  output logic [1:0]   claim_bank,

  output logic [3:0]   wr_valid,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,
  output logic [7:0]   wr_scale,
  output logic [11:0]  wr_token
);

  logic         ready_q;
  logic         accept;
  logic         in_valid_q;
  logic [11:0]  in_addr_q;
  logic [255:0] in_data_q;
  logic [7:0]   in_scale_q;
  logic [1:0]   in_slice;
  logic [11:0]  in_token;

  // ready control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !wr_hold;
    end
  end

  // Gate ready with the asynchronously asserted reset as well, because the
  // synchronous reset of ready_q acts one edge late or, with the PLL
  // stopped, never.
  assign noc_wr_ready = ready_q & rst_async_n;

  assign accept = noc_wr_valid & ready_q;

  // input register, acceptance edge w
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // Load the data every cycle. Only accepted values are used, and the
  // broadcast register below holds the long spine wires still.
  always_ff @(posedge clk) begin
    in_addr_q <= noc_wr_addr;
    in_data_q <= noc_wr_data;
    in_scale_q <= noc_wr_scale;
  end

  // bank claim for the issue at w+1
  assign in_slice = in_addr_q[1:0];
  assign claim_valid = in_valid_q;
  assign claim_slice = in_slice;
  assign claim_bank = in_addr_q[3:2];

  assign in_token = in_addr_q >> cfg_token_shift;

  // broadcast register at w+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'b0000;
    end else begin
      wr_valid <= {4{in_valid_q}} & (4'b0001 << in_slice);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      wr_bank <= in_addr_q[3:2];
      wr_row <= in_addr_q[11:4];
      wr_data <= in_data_q;
      wr_scale <= in_scale_q;
      wr_token <= in_token;
    end
  end

endmodule
