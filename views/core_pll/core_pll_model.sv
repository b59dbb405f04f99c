// PLL simulation model

module core_pll (
  input  logic       REF_CLK,
  input  logic       RESET,
  input  logic [5:0] FB_DIV,
  output logic       CLK_OUT,
  output logic       LOCK
);

  localparam int LOCK_CYCLES = 16;

  realtime ref_last;
  realtime ref_period;
  realtime edge_start;
  realtime half_period;
  int      lock_count;
  int      toggles;

  initial begin
    CLK_OUT = 1'b0;
    ref_last = 0.0;
    ref_period = 0.0;
    lock_count = 0;
  end

  // measure the reference period
  always @(posedge REF_CLK) begin
    if (ref_last > 0.0) begin
      ref_period = $realtime - ref_last;
    end
    ref_last = $realtime;
  end

  // Start FB_DIV output periods at each reference edge. Edge times are
  // taken from the reference edge, so rounding does not accumulate.
  always @(posedge REF_CLK) begin
    if (!RESET && ref_period > 0.0 && FB_DIV != 6'd0) begin
      edge_start = $realtime;
      half_period = ref_period / (2.0 * FB_DIV);
      toggles = 2 * FB_DIV;
      CLK_OUT = 1'b1;
      for (int k = 1; k < toggles; k++) begin
        #(edge_start + k * half_period - $realtime);
        if (RESET) begin
          break;
        end
        CLK_OUT = !CLK_OUT;
      end
    end
  end

  always @(posedge RESET) begin
    CLK_OUT = 1'b0;
  end

  // Lock LOCK_CYCLES reference edges after reset or a forced unlock ends.
  // The count restarts at once, so even a short forced unlock lasts that long.
  always @(posedge REF_CLK or posedge RESET or posedge agu_pll_pkg::pll_force_unlock) begin
    if (RESET || agu_pll_pkg::pll_force_unlock) begin
      lock_count = 0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count = lock_count + 1;
    end
  end

  assign LOCK = (lock_count == LOCK_CYCLES) && !RESET && !agu_pll_pkg::pll_force_unlock;

endmodule
