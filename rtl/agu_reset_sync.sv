// Reset synchronizer
//
// COPIES outputs of the one synchronizer, for load groups that lie apart:
// the first through an OR gate that synthesis shapes with its loads, and
// each further one through an OR2 cell of its own. The OR is a fixed cell
// because synthesis would merge two copies of the same expression back into
// one. The second stage stays a single register, since a synchronizer's
// first stage feeds one flip-flop and nothing else.

module agu_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // hold the reset off during scan
  assign rst_out_n[0] = stage2 | scan_mode;

  for (genvar c = 1; c < COPIES; c++) begin : g_copy
    OR2x2_ASAP7_75t_R u_or (
      .A (stage2),
      .B (scan_mode),
      .Y (rst_out_n[c])
    );
  end

endmodule
