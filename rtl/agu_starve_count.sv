// Write starvation count

module agu_starve_count
  import agu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      head_valid,
  input  logic [3:0][4:0] head_seq,
  input  logic [3:0]      claim_blocked,
  input  logic [3:0]      issue,
  output logic            starved
);

  localparam int COUNT_BITS = $clog2(STARVE_LIMIT);

  // Sample the scheduler one edge late to keep the count off the issue path.
  logic [3:0]      valid_q;
  logic [3:0][4:0] seq_q;
  logic [3:0]      blocked_q;
  logic [3:0]      issue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      blocked_q <= '0;
      issue_q <= '0;
    end else begin
      valid_q <= head_valid;
      blocked_q <= claim_blocked;
      issue_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    seq_q <= head_seq;
  end

  // find the oldest unissued block among the slice heads
  logic [3:0] oldest;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      oldest[slice] = valid_q[slice];
      for (int other = 0; other < 4; other++) begin
        if (other != slice) begin
          logic [4:0] age;
          age = seq_q[slice] - seq_q[other];
          if (valid_q[other] & (age < 5'd16)) begin
            oldest[slice] = 1'b0;
          end
        end
      end
    end
  end

  // count cycles in which only a write claim holds it back
  logic                  oldest_blocked;
  logic                  oldest_moved;
  logic [COUNT_BITS-1:0] count;

  assign oldest_blocked = |(oldest & blocked_q);
  assign oldest_moved = |(oldest & issue_q) | ~|valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      starved <= 1'b0;
    end else begin
      starved <= 1'b0;
      if (oldest_blocked) begin
        count <= count + COUNT_BITS'(1);
        if (count == COUNT_BITS'(STARVE_LIMIT - 1)) begin
          starved <= 1'b1;
        end
      end else if (oldest_moved) begin
        count <= '0;
      end
    end
  end

endmodule
