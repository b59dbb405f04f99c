// Token entry expander

module agu_expander (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       cfg_token_shift,
  input  logic             entry_avail,
  input  logic [26:0]      entry,
  output logic             entry_take,
  output logic [3:0]       cand_valid,
  output logic [3:0][11:0] cand_addr,
  output logic [3:0][7:0]  cand_tag,
  output logic [3:0][4:0]  cand_beat,
  output logic [3:0][4:0]  cand_seq,
  output logic [3:0]       cand_list_end,
  output logic [11:0]      cand_token,
  input  logic [3:0]       allow,
  output logic [3:0]       emit
);

  // unpack the entry
  logic [11:0] entry_token;
  logic [6:0]  entry_first;
  logic [6:0]  entry_count;
  logic        entry_last;

  assign entry_token = entry[11:0];
  assign entry_first = entry[18:12];
  assign entry_count = entry[25:19];
  assign entry_last = entry[26];

  // prefetched entries
  logic [1:0]       next_count;
  logic [1:0][11:0] next_token;
  logic [1:0][6:0]  next_first;
  logic [1:0][7:0]  next_left;
  logic [1:0]       next_last;

  // entry being expanded
  logic        current_valid;
  logic [11:0] current_token;
  logic [11:0] current_addr;
  logic [7:0]  current_left;
  logic        current_last;

  // stream state
  logic [7:0] position;
  logic [4:0] beat;
  logic [4:0] seq;

  // step the stream state by 0 to 4 blocks
  logic [4:0][11:0] step_addr;
  logic [4:0][7:0]  step_tag;
  logic [4:0][4:0]  step_beat;
  logic [4:0][4:0]  step_seq;
  logic [4:0][7:0]  step_left;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic lane_carry;
      lane_carry = ({1'b0, position[1:0]} + 3'(j)) > 3'd3;
      step_addr[j] = current_addr + 12'(j);
      step_tag[j] = position + 8'(j);
      step_beat[j] = beat + {4'd0, lane_carry};
      step_seq[j] = seq + 5'(j);
      step_left[j] = current_left - 8'(j);
    end
  end

  // offer up to four blocks of the current entry
  logic [3:0] entry_end_at;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cand_valid[j] = current_valid & (current_left > 8'(j));
      entry_end_at[j] = current_left == 8'(j + 1);
      cand_list_end[j] = current_last & entry_end_at[j];
      cand_addr[j] = step_addr[j];
      cand_tag[j] = step_tag[j];
      cand_beat[j] = step_beat[j];
      cand_seq[j] = step_seq[j];
    end
  end

  assign cand_token = current_token;

  // emit the allowed prefix
  assign emit[0] = cand_valid[0] & allow[0];
  assign emit[1] = emit[0] & cand_valid[1] & allow[1];
  assign emit[2] = emit[1] & cand_valid[2] & allow[2];
  assign emit[3] = emit[2] & cand_valid[3] & allow[3];

  // decode the emitted count
  logic [4:0] count_select;
  logic [3:0] last_emit;

  assign count_select[0] = ~emit[0];
  assign count_select[1] = emit[0] & ~emit[1];
  assign count_select[2] = emit[1] & ~emit[2];
  assign count_select[3] = emit[2] & ~emit[3];
  assign count_select[4] = emit[3];
  assign last_emit = count_select[4:1];

  logic entry_done;
  logic list_done;

  assign entry_done = |(last_emit & entry_end_at);
  assign list_done = entry_done & current_last;

  // select the state after the emitted blocks
  logic [11:0] addr_after;
  logic [7:0]  tag_after;
  logic [4:0]  beat_after;
  logic [4:0]  seq_after;
  logic [7:0]  left_after;

  always_comb begin
    addr_after = '0;
    tag_after = '0;
    beat_after = '0;
    seq_after = '0;
    left_after = '0;
    for (int j = 0; j < 5; j++) begin
      addr_after = addr_after | (step_addr[j] & {12{count_select[j]}});
      tag_after = tag_after | (step_tag[j] & {8{count_select[j]}});
      beat_after = beat_after | (step_beat[j] & {5{count_select[j]}});
      seq_after = seq_after | (step_seq[j] & {5{count_select[j]}});
      left_after = left_after | (step_left[j] & {8{count_select[j]}});
    end
  end

  // align the next list to a tile and a fresh beat
  logic [7:0] position_next;
  logic [4:0] beat_next;
  logic       tile_partial;
  logic       beat_partial;

  assign tile_partial = tag_after[4:0] != 5'd0;
  assign beat_partial = tag_after[1:0] != 2'd0;

  always_comb begin
    position_next = tag_after;
    beat_next = beat_after;
    if (list_done & tile_partial) begin
      position_next = {tag_after[7:5] + 3'd1, 5'd0};
    end
    if (list_done & beat_partial) begin
      beat_next = beat_after + 5'd1;
    end
  end

  // Refill the prefetch buffer from registered state only, so that the queue pointers
  // stay off the emission path.
  logic next_valid;
  logic current_load;

  assign next_valid = next_count != 2'd0;
  assign current_load = next_valid & (~current_valid | entry_done);
  assign entry_take = entry_avail & (next_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_count <= '0;
      current_valid <= 1'b0;
      position <= '0;
      beat <= '0;
      seq <= '0;
    end else begin
      position <= position_next;
      beat <= beat_next;
      seq <= seq_after;
      next_count <= next_count + 2'(entry_take) - 2'(current_load);
      if (current_load) begin
        current_valid <= 1'b1;
      end else if (entry_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  // write the prefetch buffer in arrival order and read it in the same order
  logic write_slot;
  logic read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ entry_take;
      read_slot <= read_slot ^ current_load;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      next_token[write_slot] <= entry_token;
      next_first[write_slot] <= entry_first;
      next_left[write_slot] <= {1'b0, entry_count} + 8'd1;
      next_last[write_slot] <= entry_last;
    end
  end

  // Form the first block address of both prefetched entries before picking one, to
  // keep the slot select off the adder.
  logic [1:0][11:0] slot_base;
  logic [11:0]      load_token;
  logic [11:0]      load_base;

  for (genvar slot = 0; slot < 2; slot++) begin : g_base
    assign slot_base[slot] = (next_token[slot] << cfg_token_shift) + {5'd0, next_first[slot]};
  end

  assign load_token = next_token[read_slot];
  assign load_base = slot_base[read_slot];

  // hold the entry being expanded
  always_ff @(posedge clk) begin
    if (current_load) begin
      current_token <= load_token;
      current_addr <= load_base;
      current_left <= next_left[read_slot];
      current_last <= next_last[read_slot];
    end else begin
      current_addr <= addr_after;
      current_left <= left_after;
    end
  end

endmodule
