// Scale queue with tag match

module agu_scale_queue #(
  parameter int DEPTH = agu_pkg::SCALE_QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        scale_valid,
  input  logic [28:0] scale_word,
  input  logic [7:0]  scale_tag,

  input  logic        pop,
  input  logic [7:0]  pop_tag,
  output logic [7:0]  head_scale,
  output logic [11:0] head_token,
  output logic [7:0]  head_parity,
  output logic        head_word_error,
  output logic        tag_mismatch,

  output logic        sc_ret_valid,
  output logic        sc_ret_ok,
  output logic [7:0]  sc_ret_scale,
  output logic [2:0]  sc_ret_tile
);

  // The oldest entry is held in a head register, so the ring holds one
  // entry fewer and its read mux has a cycle of its own.
  localparam int RingDepth = DEPTH - 1;
  localparam int PointerWidth = $clog2(RingDepth);
  localparam int CountWidth = $clog2(RingDepth + 1);
  localparam int EntryWidth = 37;

  logic                    word_error;
  logic                    scale_invalid;
  logic [EntryWidth-1:0]   push_entry;
  logic [EntryWidth-1:0]   ring [RingDepth];
  logic [PointerWidth-1:0] write_pointer;
  logic [RingDepth-1:0]    read_select;
  logic [EntryWidth-1:0]   ring_head;
  logic [CountWidth-1:0]   count;
  logic                    ring_empty;
  logic                    ring_full;
  logic                    head_valid;
  logic [EntryWidth-1:0]   head_entry;
  logic                    pop_accept;
  logic                    head_load;
  logic                    from_ring;
  logic                    bypass;
  logic                    push_ring;

  // check the scale word as it is read
  assign word_error    = scale_word[28] ^ (^scale_word[19:0]);
  assign scale_invalid = &scale_word[7:0];

  // return the scale to the reducer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_ret_valid <= 1'b0;
    end else begin
      sc_ret_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    sc_ret_ok    <= ~word_error & ~scale_invalid;
    sc_ret_scale <= scale_word[7:0];
    sc_ret_tile  <= scale_tag[7:5];
  end

  // keep tag, word check and the fields the element check needs
  assign push_entry = {scale_tag, word_error, scale_word[27:0]};

  // steer the push into the head register or the ring
  assign ring_empty = (count == '0);
  assign ring_full  = (count == CountWidth'(RingDepth));
  assign pop_accept = pop & head_valid;
  assign head_load  = ~head_valid | pop_accept;
  assign from_ring  = head_load & ~ring_empty;
  assign bypass     = head_load & ring_empty & scale_valid;
  assign push_ring  = scale_valid & ~bypass & (~ring_full | from_ring);

  // store ring entries behind per-entry clock gates
  for (genvar index = 0; index < RingDepth; index++) begin : gen_entry
    logic                  load;
    logic                  entry_clk;
    logic [EntryWidth-1:0] stored;

    assign load = push_ring & (write_pointer == PointerWidth'(index));

    agu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign ring[index] = stored;
  end

  // advance ring pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= RingDepth'(1);
      count         <= '0;
    end else begin
      if (push_ring) begin
        write_pointer <= (write_pointer == PointerWidth'(RingDepth - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_ring) begin
        read_select <= {read_select[RingDepth-2:0], read_select[RingDepth-1]};
      end
      if (push_ring && !from_ring) begin
        count <= count + 1'b1;
      end
      if (from_ring && !push_ring) begin
        count <= count - 1'b1;
      end
    end
  end

  // read the ring with a one-hot pointer
  always_comb begin
    ring_head = '0;
    for (int index = 0; index < RingDepth; index++) begin
      ring_head = ring_head | (ring[index] & {EntryWidth{read_select[index]}});
    end
  end

  // refill the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~ring_empty | scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= ring_empty ? push_entry : ring_head;
    end
  end

  // present the head to the element check
  assign head_scale      = head_entry[7:0];
  assign head_token      = head_entry[19:8];
  assign head_parity     = head_entry[27:20];
  assign head_word_error = head_entry[28];

  // an element read that finds no entry counts as a mismatch
  assign tag_mismatch = ~head_valid | (head_entry[36:29] != pop_tag);

endmodule
