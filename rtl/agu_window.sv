// Scheduler window, one age-ordered queue per slice

module agu_window #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            push,
  input  logic [3:0][WIDTH-1:0] push_data,
  input  logic [3:0]            pop,
  output logic [3:0]            head_valid,
  output logic [3:0][WIDTH-1:0] head_data,
  output logic [3:0]            space
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [DEPTH-1:0]            write_select;
    logic [DEPTH-1:0]            read_select;
    logic [COUNT_BITS-1:0]       count;
    logic [COUNT_BITS-1:0]       count_next;
    logic                        valid_q;
    logic                        space_q;
    logic [DEPTH-1:0][WIDTH-1:0] stored;

    // write each entry behind its own clock gate
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      agu_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[slice] & write_select[index]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_data[slice];
      end

      assign stored[index] = word;
    end

    // read the oldest entry
    always_comb begin
      head_data[slice] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head_data[slice] = head_data[slice] | (stored[index] & {WIDTH{read_select[index]}});
      end
    end

    // track pointers and occupancy
    assign count_next = count + COUNT_BITS'(push[slice]) - COUNT_BITS'(pop[slice]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
        count <= '0;
        valid_q <= 1'b0;
        space_q <= 1'b1;
      end else begin
        if (push[slice]) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop[slice]) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        count <= count_next;
        valid_q <= count_next != '0;
        space_q <= count_next != COUNT_BITS'(DEPTH);
      end
    end

    assign head_valid[slice] = valid_q;
    assign space[slice] = space_q;
  end

endmodule
