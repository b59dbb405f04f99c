// Reorder FIFO and drain window

module agu_reorder #(
  parameter int DEPTH = agu_pkg::REORDER_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_error,
  input  logic [4:0]   push_beat,

  input  logic [4:0]   dr_head,
  output logic         dr_valid,
  output logic [255:0] dr_data,
  output logic         dr_error
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);

  logic [4:0]              head_q;
  logic [255:0]            entry_data [DEPTH];
  logic                    entry_error [DEPTH];
  logic [4:0]              entry_beat [DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [CountWidth-1:0]   count;
  logic [255:0]            head_data;
  logic                    head_error;
  logic [4:0]              head_beat;
  logic [4:0]              distance;
  logic                    drain;
  logic                    push_accept;

  // capture the window head at the pin edge
  always_ff @(posedge clk) begin
    head_q <= dr_head;
  end

  // select the oldest entry with a one-hot read pointer
  always_comb begin
    head_data  = '0;
    head_error = 1'b0;
    head_beat  = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data  = head_data | (entry_data[index] & {256{read_select[index]}});
      head_error = head_error | (entry_error[index] & read_select[index]);
      head_beat  = head_beat | (entry_beat[index] & {5{read_select[index]}});
    end
  end

  // drain the oldest block once its beat is inside the window
  assign distance    = head_beat - head_q;
  assign drain       = (count != '0) & (distance < 5'd4);

  // A push into a full FIFO would mean DEPTH + 1 slots taken, which the
  // top's slot mirror rules out, so it is dropped without a drain bypass to
  // keep the drain test off the clock gate enables.
  assign push_accept = push & (count != CountWidth'(DEPTH));

  // store entries behind per-entry clock gates
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic         load;
    logic         entry_clk;
    logic [255:0] stored_data;
    logic         stored_error;
    logic [4:0]   stored_beat;

    assign load = push_accept & (write_pointer == PointerWidth'(index));

    agu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data  <= push_data;
      stored_error <= push_error;
      stored_beat  <= push_beat;
    end

    assign entry_data[index]  = stored_data;
    assign entry_error[index] = stored_error;
    assign entry_beat[index]  = stored_beat;
  end

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
    end else begin
      if (push_accept) begin
        write_pointer <= (write_pointer == PointerWidth'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (drain) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push_accept && !drain) begin
        count <= count + 1'b1;
      end
      if (drain && !push_accept) begin
        count <= count - 1'b1;
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= drain;
    end
  end

  // The data register loads the head every cycle and is read only with
  // dr_valid, so it needs neither an enable nor a clock gate.
  always_ff @(posedge clk) begin
    dr_data  <= head_data;
    dr_error <= head_error;
  end

endmodule
