// Slice read port and bank steering

module agu_slice_read (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rd_valid,
  input  logic [1:0]         rd_bank,
  input  logic [7:0]         rd_row,
  input  logic [7:0]         rd_tag,
  input  logic [4:0]         rd_beat,
  input  logic [11:0]        rd_token,
  input  logic               sc_valid,
  input  logic [1:0]         sc_bank,
  input  logic [7:0]         sc_row,
  input  logic [7:0]         sc_tag,

  input  logic               write_valid,
  input  logic [1:0]         write_bank,
  input  logic [7:0]         write_row,

  output logic [3:0]         elem_enable,
  output logic [3:0]         elem_write,
  output logic [3:0][7:0]    elem_address,
  input  logic [3:0][255:0]  elem_read_data,
  output logic [3:0]         scale_enable,
  output logic [3:0]         scale_write,
  output logic [3:0][7:0]    scale_address,
  input  logic [3:0][28:0]   scale_read_data,

  output logic               element_valid,
  output logic [255:0]       element_data,
  output logic [7:0]         element_tag,
  output logic [2:0]         lookup_tile,
  output logic [4:0]         element_beat,
  output logic [11:0]        element_token,
  output logic               scale_valid,
  output logic [28:0]        scale_word,
  output logic [7:0]         scale_tag
);

  logic        rd_valid_q;
  logic [1:0]  rd_bank_q;
  logic [7:0]  rd_row_q;
  logic [7:0]  rd_tag_q;
  logic [4:0]  rd_beat_q;
  logic [11:0] rd_token_q;
  logic        sc_valid_q;
  logic [1:0]  sc_bank_q;
  logic [7:0]  sc_row_q;
  logic [7:0]  sc_tag_q;

  logic [3:0]  read_hit;
  logic [3:0]  scale_hit;
  logic        macro_elem_valid;
  logic [3:0]  macro_elem_select;
  logic [7:0]  macro_elem_tag;
  logic [4:0]  macro_elem_beat;
  logic [11:0] macro_elem_token;
  logic        macro_scale_valid;
  logic [3:0]  macro_scale_select;
  logic [7:0]  macro_scale_tag;

  logic [255:0] element_data_next;
  logic [28:0]  scale_word_next;

  // capture both reads at the pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      sc_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      sc_valid_q <= sc_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank_q  <= rd_bank;
    rd_row_q   <= rd_row;
    rd_tag_q   <= rd_tag;
    rd_beat_q  <= rd_beat;
    rd_token_q <= rd_token;
    sc_bank_q  <= sc_bank;
    sc_row_q   <= sc_row;
    sc_tag_q   <= sc_tag;
  end

  // steer each bank, a write taking it ahead of any read
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic write_hit;

    assign write_hit       = write_valid & (write_bank == bank);
    assign read_hit[bank]  = rd_valid_q & (rd_bank_q == bank);
    assign scale_hit[bank] = sc_valid_q & (sc_bank_q == bank);

    assign elem_enable[bank]   = write_hit | read_hit[bank];
    assign elem_write[bank]    = write_hit;
    assign elem_address[bank]  = write_hit ? write_row : rd_row_q;
    assign scale_enable[bank]  = write_hit | scale_hit[bank];
    assign scale_write[bank]   = write_hit;
    assign scale_address[bank] = write_hit ? write_row : sc_row_q;
  end

  // follow the reads through the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_elem_valid  <= 1'b0;
      macro_scale_valid <= 1'b0;
      element_valid     <= 1'b0;
      scale_valid       <= 1'b0;
    end else begin
      macro_elem_valid  <= rd_valid_q;
      macro_scale_valid <= sc_valid_q;
      element_valid     <= macro_elem_valid;
      scale_valid       <= macro_scale_valid;
    end
  end

  // Keep one-hot bank selects, so that the wide bank mux needs no decode
  // behind its high-fanout select.
  always_ff @(posedge clk) begin
    macro_elem_select  <= read_hit;
    macro_elem_tag     <= rd_tag_q;
    macro_elem_beat    <= rd_beat_q;
    macro_elem_token   <= rd_token_q;
    macro_scale_select <= scale_hit;
    macro_scale_tag    <= sc_tag_q;
  end

  assign lookup_tile = macro_elem_tag[7:5];

  // register the selected bank
  always_comb begin
    element_data_next = '0;
    scale_word_next   = '0;
    for (int bank = 0; bank < 4; bank++) begin
      element_data_next = element_data_next | (elem_read_data[bank] & {256{macro_elem_select[bank]}});
      scale_word_next   = scale_word_next | (scale_read_data[bank] & {29{macro_scale_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    element_data  <= element_data_next;
    element_tag   <= macro_elem_tag;
    element_beat  <= macro_elem_beat;
    element_token <= macro_elem_token;
    scale_word    <= scale_word_next;
    scale_tag     <= macro_scale_tag;
  end

endmodule
