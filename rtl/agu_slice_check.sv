// Element check and shift amount

module agu_slice_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ex_valid,
  input  logic [2:0]        ex_tile,
  input  logic [7:0]        ex_scale,
  input  logic [3:0]        cfg_bias,

  input  logic              element_valid,
  input  logic [255:0]      element_data,
  input  logic [2:0]        lookup_tile,
  input  logic [4:0]        element_beat,
  input  logic [11:0]       element_token,
  input  logic              element_nan,

  input  logic [7:0]        head_scale,
  input  logic [11:0]       head_token,
  input  logic [7:0]        head_parity,
  input  logic              head_word_error,
  input  logic              tag_mismatch,

  output logic              check_valid,
  output logic [4:0]        check_beat,
  output logic signed [5:0] check_shift,
  output logic              check_kill,
  output logic              check_error,

  output logic              st_parity,
  output logic              st_sparity,
  output logic              st_token,
  output logic              st_nan,
  output logic              st_scale,
  output logic              st_tag
);

  // Clamp d - 10 to these bounds, which change no lane: above +6 every
  // nonzero element saturates, below -20 every element rounds to zero.
  localparam logic signed [9:0] ShiftHigh = 10'sd6;
  localparam logic signed [9:0] ShiftLow = -10'sd20;

  logic              ex_valid_q;
  logic [2:0]        ex_tile_q;
  logic [7:0]        ex_scale_q;
  logic [3:0]        bias_q;
  logic signed [9:0] offset_next;
  logic signed [9:0] offset [8];
  logic signed [9:0] block_offset;
  logic signed [9:0] shift_full;
  logic signed [5:0] shift_clamped;
  logic [7:0]        element_parity;
  logic              parity_error;
  logic              token_error;
  logic              scale_error;

  logic              parity_q;
  logic              word_q;
  logic              token_q;
  logic              nan_q;
  logic              scale_q;
  logic              tag_q;

  // capture the exponent broadcast and the bias at the pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid_q <= 1'b0;
    end else begin
      ex_valid_q <= ex_valid;
    end
  end

  always_ff @(posedge clk) begin
    ex_tile_q  <= ex_tile;
    ex_scale_q <= ex_scale;
    bias_q     <= cfg_bias;
  end

  // Store b - S - 10 per tile rather than S, so that the check stage adds
  // the block scale to it with a single adder.
  assign offset_next = $signed({{6{bias_q[3]}}, bias_q}) - $signed({2'b00, ex_scale_q}) - 10'sd10;

  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile
    logic              load;
    logic              tile_clk;
    logic signed [9:0] stored;

    assign load = ex_valid_q & (ex_tile_q == tile);

    agu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      stored <= offset_next;
    end

    assign offset[tile] = stored;
  end

  // Look the tile up while the element macros are read, one edge ahead of
  // the check stage, so that the check stage starts from registers.
  always_ff @(posedge clk) begin
    block_offset <= offset[lookup_tile];
  end

  // compute the block shift d - 10 and clamp it
  assign shift_full = $signed({2'b00, head_scale}) + block_offset;

  always_comb begin
    if (shift_full > ShiftHigh) begin
      shift_clamped = 6'(ShiftHigh);
    end else if (shift_full < ShiftLow) begin
      shift_clamped = 6'(ShiftLow);
    end else begin
      shift_clamped = 6'(shift_full);
    end
  end

  // check parity, token and scale against the paired scale word
  for (genvar group = 0; group < 8; group++) begin : gen_parity
    assign element_parity[group] = ^element_data[32*group +: 32];
  end

  assign parity_error = |(element_parity ^ head_parity);
  assign token_error  = (head_token != element_token);
  assign scale_error  = &head_scale;

  // register the check results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_beat  <= element_beat;
    check_shift <= shift_clamped;
    parity_q    <= parity_error;
    word_q      <= head_word_error;
    token_q     <= token_error;
    nan_q       <= element_nan;
    scale_q     <= scale_error;
    tag_q       <= tag_mismatch;
  end

  assign check_kill  = parity_q | word_q | token_q | scale_q | tag_q;
  assign check_error = check_kill | nan_q;

  // report the check events one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_parity  <= 1'b0;
      st_sparity <= 1'b0;
      st_token   <= 1'b0;
      st_nan     <= 1'b0;
      st_scale   <= 1'b0;
      st_tag     <= 1'b0;
    end else begin
      st_parity  <= check_valid & parity_q;
      st_sparity <= check_valid & word_q;
      st_token   <= check_valid & token_q;
      st_nan     <= check_valid & nan_q;
      st_scale   <= check_valid & scale_q;
      st_tag     <= check_valid & tag_q;
    end
  end

endmodule
