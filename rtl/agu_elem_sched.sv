// Element read scheduler

module agu_elem_sched
  import agu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][11:0] cand_addr,
  input  logic [3:0][7:0]  cand_tag,
  input  logic [3:0][4:0]  cand_beat,
  input  logic [3:0][4:0]  cand_seq,
  input  logic [11:0]      cand_token,
  output logic [3:0]       allow,
  input  logic [3:0]       emit,
  input  logic [3:0]       lookahead_emit,
  input  logic [4:0]       head_beat,
  input  logic [2:0]       head_tile,
  input  logic [7:0]       exponent_sent,
  input  logic [3:0]       slot_ok,
  input  logic             claim_valid,
  input  logic [1:0]       claim_slice,
  input  logic [1:0]       claim_bank,
  output logic [3:0]       issue,
  output logic [3:0]       rd_valid,
  output logic [7:0]       rd_bank,
  output logic [31:0]      rd_row,
  output logic [31:0]      rd_tag,
  output logic [19:0]      rd_beat,
  output logic [47:0]      rd_token,
  output logic             starved
);

  localparam int WIDTH = 40;

  // window entries: token, seq, beat, tag, row, bank
  logic [3:0]            push;
  logic [3:0][WIDTH-1:0] push_data;
  logic [3:0]            pop;
  logic [3:0]            head_valid;
  logic [3:0][WIDTH-1:0] head_data;
  logic [3:0]            space;

  agu_window #(
    .WIDTH (WIDTH),
    .DEPTH (WINDOW_DEPTH / 4)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .space      (space)
  );

  // Count the blocks the lookahead has expanded ahead of this expander. The lookahead's
  // count is taken one edge late, which can only hold this expander back.
  logic [7:0] lead;
  logic [2:0] lookahead_count;
  logic [2:0] lookahead_count_q;
  logic [7:0] lead_base;
  logic [4:0] element_count;
  logic [7:0] lead_next;

  assign lookahead_count = 3'(lookahead_emit[0]) + 3'(lookahead_emit[1]) + 3'(lookahead_emit[2]) + 3'(lookahead_emit[3]);
  assign lead_base = lead + 8'(lookahead_count_q);
  assign element_count = {emit[3], emit[2] & ~emit[3], emit[1] & ~emit[2], emit[0] & ~emit[1], ~emit[0]};

  always_comb begin
    lead_next = '0;
    for (int k = 0; k < 5; k++) begin
      lead_next = lead_next | ((lead_base - 8'(k)) & {8{element_count[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
      lookahead_count_q <= '0;
    end else begin
      lead <= lead_next;
      lookahead_count_q <= lookahead_count;
    end
  end

  // split each candidate address into its slice and its bank and row
  logic [3:0][1:0] cand_slice;
  logic [3:0][9:0] cand_word;

  for (genvar j = 0; j < 4; j++) begin : g_cand
    assign cand_slice[j] = cand_addr[j][1:0];
    assign cand_word[j] = cand_addr[j][11:2];
  end

  // admit a block with slice room, within 16 beats of the head and behind the lookahead
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:0] beat_ahead;
      beat_ahead = cand_beat[j] - head_beat;
      allow[j] = space[cand_slice[j]] & (beat_ahead < 5'd16) & (lead > 8'(j));
    end
  end

  // Route each emitted block to its slice queue with an AND-OR select, so that an
  // unknown address cannot make the push unknown.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [1:0] j;
      logic [3:0] route;
      j = 2'(slice) - cand_slice[0];
      for (int k = 0; k < 4; k++) begin
        route[k] = j == 2'(k);
      end
      push[slice] = |(emit & route);
      push_data[slice] = {cand_token, cand_seq[j], cand_beat[j], cand_tag[j], cand_word[j]};
    end
  end

  // issue the oldest block of each slice
  logic [3:0] go;
  logic [3:0] claimed;
  logic [3:0] tile_ok;

  logic [3:0][1:0]  head_bank;
  logic [3:0][7:0]  head_row;
  logic [3:0][7:0]  head_tag;
  logic [3:0][2:0]  head_tile_index;
  logic [3:0][4:0]  head_beat_number;
  logic [3:0][4:0]  head_seq;
  logic [3:0][11:0] head_token;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [WIDTH-1:0] head;
      head = head_data[slice];
      head_bank[slice] = head[1:0];
      head_row[slice] = head[9:2];
      head_tag[slice] = head[17:10];
      head_tile_index[slice] = head[17:15];
      head_beat_number[slice] = head[22:18];
      head_seq[slice] = head[27:23];
      head_token[slice] = head[39:28];
    end
  end

  // Mark the tiles open for issue (the head's tile and the next two, with their exponent
  // sent) from registers alone, so that the window head only selects one bit.
  logic [7:0] tile_open;

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      logic [2:0] tile_ahead;
      tile_ahead = 3'(tile) - head_tile;
      tile_open[tile] = (tile_ahead < 3'd3) & exponent_sent[tile];
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      tile_ok[slice] = tile_open[head_tile_index[slice]];
      claimed[slice] = claim_valid & (claim_slice == 2'(slice)) & (claim_bank == head_bank[slice]);
      go[slice] = head_valid[slice] & tile_ok[slice] & slot_ok[slice] & ~claimed[slice];
    end
  end

  assign pop = go;
  assign issue = go;

  // register the element reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      rd_bank[2*slice +: 2] <= head_bank[slice];
      rd_row[8*slice +: 8] <= head_row[slice];
      rd_tag[8*slice +: 8] <= head_tag[slice];
      rd_beat[5*slice +: 5] <= head_beat_number[slice];
      rd_token[12*slice +: 12] <= head_token[slice];
    end
  end

  // watch the oldest block for write starvation
  logic [3:0] claim_blocked;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      claim_blocked[slice] = head_valid[slice] & tile_ok[slice] & slot_ok[slice] & claimed[slice];
    end
  end

  agu_starve_count u_starve (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_seq      (head_seq),
    .claim_blocked (claim_blocked),
    .issue         (go),
    .starved       (starved)
  );

endmodule
