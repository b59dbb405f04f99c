// Reorder slot mirror of one slice

module agu_slot_mirror
  import agu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            issue,
  input  logic            rd_valid,
  input  logic [4:0]      rd_beat,
  input  logic [1:0]      rd_lane,
  input  logic [3:0][4:0] window,
  input  logic            dr_valid,
  output logic            slot_ok,
  output logic            drain_valid,
  output logic [3:0]      drain_entry,
  output logic [1:0]      drain_lane,
  output logic            protocol
);

  localparam int COUNT_BITS = $clog2(REORDER_DEPTH + 1);

  // queue of issued blocks not yet drained, in issue order
  logic [REORDER_DEPTH-1:0]      write_select;
  logic [REORDER_DEPTH-1:0]      read_select;
  logic [REORDER_DEPTH-1:0][6:0] stored;
  logic [COUNT_BITS-1:0]         occupancy;
  logic                          below_depth;
  logic [COUNT_BITS-1:0]         arrived;
  logic                          arrived_any;
  logic [4:1]                    stage;

  always_ff @(posedge clk) begin
    for (int index = 0; index < REORDER_DEPTH; index++) begin
      if (rd_valid & write_select[index]) begin
        stored[index] <= {rd_beat, rd_lane};
      end
    end
  end

  // read the oldest issued block
  logic [4:0] head_beat;
  logic [1:0] head_lane;

  always_comb begin
    logic [6:0] head;
    head = '0;
    for (int index = 0; index < REORDER_DEPTH; index++) begin
      head = head | (stored[index] & {7{read_select[index]}});
    end
    head_beat = head[6:2];
    head_lane = head[1:0];
  end

  // drain the oldest arrived block when it lies in the slice's drain window
  logic in_window;
  logic drain;

  assign in_window = (head_beat == window[0]) | (head_beat == window[1]) | (head_beat == window[2]) | (head_beat == window[3]);
  assign drain = arrived_any & in_window;

  // A slot drained at the next edge is free for the issue at that edge.
  assign slot_ok = below_depth | drain;

  // Count slots and arrivals. A block reaches the slice's reorder queue at the fifth
  // edge after its issue.
  logic [COUNT_BITS-1:0] occupancy_next;
  logic [COUNT_BITS-1:0] arrived_next;

  assign occupancy_next = occupancy + COUNT_BITS'(issue) - COUNT_BITS'(drain);
  assign arrived_next = arrived + COUNT_BITS'(stage[4]) - COUNT_BITS'(drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= REORDER_DEPTH'(1);
      read_select <= REORDER_DEPTH'(1);
      occupancy <= '0;
      below_depth <= 1'b1;
      arrived <= '0;
      arrived_any <= 1'b0;
      stage <= '0;
    end else begin
      if (rd_valid) begin
        write_select <= {write_select[REORDER_DEPTH-2:0], write_select[REORDER_DEPTH-1]};
      end
      if (drain) begin
        read_select <= {read_select[REORDER_DEPTH-2:0], read_select[REORDER_DEPTH-1]};
      end
      occupancy <= occupancy_next;
      below_depth <= occupancy_next < COUNT_BITS'(REORDER_DEPTH);
      arrived <= arrived_next;
      arrived_any <= arrived_next != '0;
      stage <= {stage[3:1], rd_valid};
    end
  end

  // register the drained block for the beat buffer write at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      protocol <= 1'b0;
    end else begin
      drain_valid <= drain;
      protocol <= dr_valid ^ drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry <= head_beat[3:0];
    drain_lane <= head_lane;
  end

endmodule
