// Clock mux from fixed cells

module agu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  // The kit has no mux cell. AO22x2 is used because its A1 and B1 arcs
  // differ by under 2 ps, so both clocks see nearly the same insertion delay.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
