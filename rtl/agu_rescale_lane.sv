// Rescale lane

module agu_rescale_lane (
  input  logic       clk,

  input  logic [7:0] element,
  output logic       nan,

  input  logic [2:0] shift_low,
  input  logic [3:0] shift_high,
  input  logic       kill,
  output logic [7:0] result
);

  logic              normal;
  logic              sign_q;
  logic [3:0]        exponent_q;
  logic              normal_q;
  logic [2:0]        mantissa_q;

  logic [3:0]        significand;
  logic signed [4:0] signed_significand;
  logic [3:0]        low_sum;
  logic [2:0]        amount;
  logic              step_none;
  logic              step_one;
  logic              step_two;
  logic              saturate_class;
  logic              left_class;
  logic              right_class;
  logic [3:0]        overflow_bits;
  logic [7:0]        signed_shifted;
  logic              left_overflow;
  logic [7:0]        limit;
  logic signed [4:0] rounded [4];
  logic signed [4:0] right_value;
  logic              limit_select;
  logic              left_select;
  logic              lane_nan;
  logic [7:0]        value;

  // decode the E4M3 element
  assign normal = |element[6:3];
  assign nan    = &element[6:0];

  always_ff @(posedge clk) begin
    sign_q     <= element[7];
    exponent_q <= {element[6:4], element[3] | ~normal};
    normal_q   <= normal;
    mantissa_q <= element[2:0];
  end

  // take the sign into the significand
  assign significand        = {normal_q, mantissa_q};
  assign signed_significand = sign_q ? -$signed({1'b0, significand}) : $signed({1'b0, significand});

  // The exponent total t = E + shift is split as 8 * high + amount. The
  // block decodes the high part of shift once (one-hot 0, -1, -2, -3), and
  // each lane adds only the low three bits and the carry into high.
  assign low_sum   = {1'b0, exponent_q[2:0]} + {1'b0, shift_low};
  assign amount    = low_sum[2:0];
  assign step_none = ~exponent_q[3] & ~low_sum[3];
  assign step_one  = exponent_q[3] ^ low_sum[3];
  assign step_two  = exponent_q[3] & low_sum[3];

  // classify t: at least 8, 0 to 7, -4 to -1, below -4
  assign saturate_class = (step_one & shift_high[0]) | (step_two & (shift_high[0] | shift_high[1]));
  assign left_class     = (step_none & shift_high[0]) | (step_one & shift_high[1]) | (step_two & shift_high[2]);
  assign right_class    = ((step_none & shift_high[1]) | (step_one & shift_high[2]) | (step_two & shift_high[3])) & amount[2];

  // shift left for t from 0 to 7, saturating at 127
  assign overflow_bits     = 4'(({7'b0000000, significand} << amount) >> 7);
  assign signed_shifted    = {{3{signed_significand[4]}}, signed_significand} << amount;
  assign left_overflow     = |overflow_bits;
  assign limit             = {sign_q, {6{~sign_q}}, 1'b1};

  // Round the four right shifts to nearest even in parallel with the
  // exponent sum, on the signed value: floor plus one when the remainder is
  // above half, or exactly half with an odd floor.
  for (genvar distance = 1; distance <= 4; distance++) begin : gen_round
    logic signed [4:0] quotient;
    logic [4:0]        below_half;
    logic              round_up;

    assign quotient   = signed_significand >>> distance;
    assign below_half = signed_significand & 5'((1 << (distance - 1)) - 1);
    assign round_up   = signed_significand[distance-1] & ((|below_half) | quotient[0]);
    assign rounded[distance-1] = quotient + 5'(round_up);
  end

  // amount 7 to 4 means t = -1 to -4
  assign right_value = rounded[~amount[1:0]];

  // select the lane value, zero for NaN elements and failed blocks
  assign limit_select = (saturate_class & (|significand)) | (left_class & left_overflow);
  assign left_select  = left_class & ~left_overflow;
  assign value        = ({8{limit_select}} & limit) | ({8{left_select}} & signed_shifted) | ({8{right_class}} & 8'(right_value));
  assign lane_nan     = (exponent_q == 4'hf) & (&mantissa_q);
  assign result       = (kill | lane_nan) ? 8'h00 : value;

endmodule
