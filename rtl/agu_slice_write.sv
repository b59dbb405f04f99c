// Slice write port

module agu_slice_write (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,
  input  logic [7:0]   wr_scale,
  input  logic [11:0]  wr_token,
  input  logic [1:0]   cfg_inject,

  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic [31:0]  write_word
);

  logic [7:0]  scale_q;
  logic [11:0] token_q;
  logic [1:0]  inject_q;
  logic [7:0]  element_parity;
  logic        word_parity;

  // capture the write at the pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= wr_bank;
    write_row  <= wr_row;
    write_data <= wr_data;
    scale_q    <= wr_scale;
    token_q    <= wr_token;
    inject_q   <= cfg_inject;
  end

  // compute even parity per 32-bit group
  for (genvar group = 0; group < 8; group++) begin : gen_parity
    assign element_parity[group] = ^write_data[32*group +: 32];
  end

  assign word_parity = ^{token_q, scale_q};

  // build the scale word, with the injected parity faults
  assign write_word = {3'b000, word_parity ^ inject_q[1], element_parity ^ {8{inject_q[0]}}, token_q, scale_q};

endmodule
