// Output beat buffer

module agu_beat_buffer
  import agu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            drain_valid,
  input  logic [3:0][1:0]       drain_slot,
  input  logic [3:0][1:0]       drain_lane,
  input  logic [1023:0]         dr_data,
  input  logic [3:0]            dr_error,
  input  logic [BEAT_SLOTS-1:0] head_slot,
  output logic [1023:0]         head_data,
  output logic [3:0]            head_error
);

  logic [BEAT_SLOTS-1:0][1023:0] slot_data;
  logic [BEAT_SLOTS-1:0][3:0]    slot_error;

  for (genvar slot = 0; slot < BEAT_SLOTS; slot++) begin : g_slot
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [3:0]   source;
      logic         write;
      logic [255:0] data_in;
      logic         error_in;
      logic         lane_clk;
      logic [255:0] data_q;
      logic         error_q;

      // pick the slice whose drained block lands in this lane
      always_comb begin
        data_in = '0;
        error_in = 1'b0;
        for (int slice = 0; slice < 4; slice++) begin
          source[slice] = drain_valid[slice] & (drain_slot[slice] == 2'(slot)) & (drain_lane[slice] == 2'(lane));
          data_in = data_in | (dr_data[256*slice +: 256] & {256{source[slice]}});
          error_in = error_in | (dr_error[slice] & source[slice]);
        end
      end

      assign write = |source;

      // Load the lane through its own clock gate. The gate opens in reset to clear the
      // error flag.
      agu_clock_gate u_gate (
        .clk       (clk),
        .enable    (write | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= data_in;
      end

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          error_q <= 1'b0;
        end else begin
          error_q <= error_in;
        end
      end

      assign slot_data[slot][256*lane +: 256] = data_q;
      assign slot_error[slot][lane] = error_q;
    end
  end

  // drive the head beat
  always_comb begin
    head_data = '0;
    head_error = '0;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      head_data = head_data | (slot_data[slot] & {1024{head_slot[slot]}});
      head_error = head_error | (slot_error[slot] & {4{head_slot[slot]}});
    end
  end

endmodule
