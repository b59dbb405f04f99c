// Scale lookahead scheduler

module agu_scale_lookahead
  import agu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][11:0] cand_addr,
  input  logic [3:0][7:0]  cand_tag,
  input  logic [3:0][4:0]  cand_seq,
  output logic [3:0]       allow,
  input  logic [3:0]       emit,
  input  logic [7:0]       record_in_use,
  input  logic             claim_valid,
  input  logic [1:0]       claim_slice,
  input  logic [1:0]       claim_bank,
  input  logic [3:0]       element_issue,
  output logic [3:0]       sc_valid,
  output logic [7:0]       sc_bank,
  output logic [31:0]      sc_row,
  output logic [31:0]      sc_tag,
  output logic             starved
);

  localparam int WIDTH = 23;
  localparam int CREDIT_BITS = $clog2(SCALE_QUEUE_DEPTH + 1);

  // window entries: seq, tag, row, bank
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

  // split each candidate address into its slice and its bank and row
  logic [3:0][1:0] cand_slice;
  logic [3:0][9:0] cand_word;

  for (genvar j = 0; j < 4; j++) begin : g_cand
    assign cand_slice[j] = cand_addr[j][1:0];
    assign cand_word[j] = cand_addr[j][11:2];
  end

  // admit a block if its slice has room and its tile has a record
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] tag;
      logic       tile_start;
      logic       record_busy;
      tag = cand_tag[j];
      tile_start = tag[4:0] == 5'd0;
      record_busy = record_in_use[tag[7:5]];
      allow[j] = space[cand_slice[j]] & ~(tile_start & record_busy);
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
      push_data[slice] = {cand_seq[j], cand_tag[j], cand_word[j]};
    end
  end

  // issue the oldest block of each slice
  logic [3:0]                  go;
  logic [3:0]                  claimed;
  logic [3:0]                  credit_ok;
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [3:0][1:0]             head_bank;
  logic [3:0][7:0]             head_row;
  logic [3:0][7:0]             head_tag;
  logic [3:0][4:0]             head_seq;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [WIDTH-1:0] head;
      head = head_data[slice];
      head_bank[slice] = head[1:0];
      head_row[slice] = head[9:2];
      head_tag[slice] = head[17:10];
      head_seq[slice] = head[22:18];
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      claimed[slice] = claim_valid & (claim_slice == 2'(slice)) & (claim_bank == head_bank[slice]);
      go[slice] = head_valid[slice] & credit_ok[slice] & ~claimed[slice];
    end
  end

  assign pop = go;

  // Count free scale queue entries. Credits return from the element issue register,
  // one edge after the issue, to keep the slot decision off this path.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [CREDIT_BITS-1:0] credit_next;
      credit_next = credit[slice] - CREDIT_BITS'(go[slice]) + CREDIT_BITS'(element_issue[slice]);
      if (!rst_n) begin
        credit[slice] <= CREDIT_BITS'(SCALE_QUEUE_DEPTH);
        credit_ok[slice] <= 1'b1;
      end else begin
        credit[slice] <= credit_next;
        credit_ok[slice] <= credit_next != '0;
      end
    end
  end

  // register the scale reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= '0;
    end else begin
      sc_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      sc_bank[2*slice +: 2] <= head_bank[slice];
      sc_row[8*slice +: 8] <= head_row[slice];
      sc_tag[8*slice +: 8] <= head_tag[slice];
    end
  end

  // watch the oldest block for write starvation
  logic [3:0] claim_blocked;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      claim_blocked[slice] = head_valid[slice] & credit_ok[slice] & claimed[slice];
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
