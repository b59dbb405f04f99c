// Weight bus station

module agu_wt_station #(
  parameter int WIDTH = 517
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset, so the bus keeps flowing while the core is in reset
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
