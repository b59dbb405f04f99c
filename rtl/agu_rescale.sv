// Rescale of one block

module agu_rescale (
  input  logic              clk,

  input  logic [255:0]      element_data,
  output logic              element_nan,

  input  logic signed [5:0] shift,
  input  logic              kill,
  output logic [255:0]      result
);

  logic [31:0] lane_nan;
  logic [3:0]  shift_high;

  // decode the high part of the block shift (clamped to -20 to 6)
  assign shift_high[0] = (shift[5:3] == 3'b000);
  assign shift_high[1] = (shift[5:3] == 3'b111);
  assign shift_high[2] = (shift[5:3] == 3'b110);
  assign shift_high[3] = (shift[5:3] == 3'b101);

  for (genvar lane = 0; lane < 32; lane++) begin : gen_lane
    agu_rescale_lane u_lane (
      .clk        (clk),
      .element    (element_data[8*lane +: 8]),
      .nan        (lane_nan[lane]),
      .shift_low  (shift[2:0]),
      .shift_high (shift_high),
      .kill       (kill),
      .result     (result[8*lane +: 8])
    );
  end

  assign element_nan = |lane_nan;

endmodule
