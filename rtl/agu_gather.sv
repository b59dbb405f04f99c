// Gather core datapath

module agu_gather
  import agu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,
  input  logic          tok_valid,
  output logic          tok_ready,
  input  logic [31:0]   tok_data,
  output logic          tile_valid,
  input  logic          tile_ready,
  output logic [1023:0] tile_data,
  output logic [7:0]    tile_exp,
  output logic [3:0]    tile_mask,
  output logic          tile_end,
  output logic          tile_last,
  output logic [3:0]    tile_error,
  input  logic [2:0]    cfg_token_shift,
  input  logic [3:0]    cfg_bias,
  input  logic          claim_valid,
  input  logic [1:0]    claim_slice,
  input  logic [1:0]    claim_bank,
  output logic          wr_hold,
  output logic [3:0]    rd_valid,
  output logic [7:0]    rd_bank,
  output logic [31:0]   rd_row,
  output logic [31:0]   rd_tag,
  output logic [19:0]   rd_beat,
  output logic [47:0]   rd_token,
  output logic [3:0]    sc_valid,
  output logic [7:0]    sc_bank,
  output logic [31:0]   sc_row,
  output logic [31:0]   sc_tag,
  input  logic [3:0]    sc_ret_valid,
  input  logic [3:0]    sc_ret_ok,
  input  logic [31:0]   sc_ret_scale,
  input  logic [11:0]   sc_ret_tile,
  output logic          ex_valid,
  output logic [2:0]    ex_tile,
  output logic [7:0]    ex_scale,
  output logic [4:0]    dr_head,
  input  logic [3:0]    dr_valid,
  input  logic [1023:0] dr_data,
  input  logic [3:0]    dr_error,
  output logic [2:0]    ev_blocks,
  output logic [2:0]    ev_block_errors,
  output logic          ev_list,
  output logic          ev_protocol,
  output logic          ev_overflow
);

  // entry queue
  logic        lookahead_take;
  logic        lookahead_avail;
  logic [26:0] lookahead_entry;
  logic        element_take;
  logic        element_avail;
  logic [26:0] element_entry;

  agu_entry_queue u_entry_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (scan_en),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_data        (tok_data),
    .lookahead_take  (lookahead_take),
    .lookahead_avail (lookahead_avail),
    .lookahead_entry (lookahead_entry),
    .element_take    (element_take),
    .element_avail   (element_avail),
    .element_entry   (element_entry)
  );

  // lookahead expander
  logic [3:0]       lookahead_valid_unused;
  logic [3:0][11:0] lookahead_addr;
  logic [3:0][7:0]  lookahead_tag;
  logic [3:0][4:0]  lookahead_beat_unused;
  logic [3:0][4:0]  lookahead_seq;
  logic [3:0]       lookahead_list_end;
  logic [11:0]      lookahead_token_unused;
  logic [3:0]       lookahead_allow;
  logic [3:0]       lookahead_emit;

  agu_expander u_lookahead_expander (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_token_shift (cfg_token_shift),
    .entry_avail     (lookahead_avail),
    .entry           (lookahead_entry),
    .entry_take      (lookahead_take),
    .cand_valid      (lookahead_valid_unused),
    .cand_addr       (lookahead_addr),
    .cand_tag        (lookahead_tag),
    .cand_beat       (lookahead_beat_unused),
    .cand_seq        (lookahead_seq),
    .cand_list_end   (lookahead_list_end),
    .cand_token      (lookahead_token_unused),
    .allow           (lookahead_allow),
    .emit            (lookahead_emit)
  );

  // element expander
  logic [3:0]       element_valid_unused;
  logic [3:0][11:0] element_addr;
  logic [3:0][7:0]  element_tag;
  logic [3:0][4:0]  element_beat;
  logic [3:0][4:0]  element_seq;
  logic [3:0]       element_list_end;
  logic [11:0]      element_token;
  logic [3:0]       element_allow;
  logic [3:0]       element_emit;

  agu_expander u_element_expander (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_token_shift (cfg_token_shift),
    .entry_avail     (element_avail),
    .entry           (element_entry),
    .entry_take      (element_take),
    .cand_valid      (element_valid_unused),
    .cand_addr       (element_addr),
    .cand_tag        (element_tag),
    .cand_beat       (element_beat),
    .cand_seq        (element_seq),
    .cand_list_end   (element_list_end),
    .cand_token      (element_token),
    .allow           (element_allow),
    .emit            (element_emit)
  );

  // scale lookahead scheduler
  logic [7:0] record_in_use;
  logic [3:0] element_issue;
  logic       lookahead_starved;

  agu_scale_lookahead u_scale_lookahead (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cand_addr     (lookahead_addr),
    .cand_tag      (lookahead_tag),
    .cand_seq      (lookahead_seq),
    .allow         (lookahead_allow),
    .emit          (lookahead_emit),
    .record_in_use (record_in_use),
    .claim_valid   (claim_valid),
    .claim_slice   (claim_slice),
    .claim_bank    (claim_bank),
    .element_issue (rd_valid),
    .sc_valid      (sc_valid),
    .sc_bank       (sc_bank),
    .sc_row        (sc_row),
    .sc_tag        (sc_tag),
    .starved       (lookahead_starved)
  );

  // tile maximum reducer
  logic [2:0]      head_tile;
  logic            tile_free;
  logic [7:0]      exponent_sent;
  logic [7:0][7:0] record_exp;
  logic [7:0]      record_bad;

  agu_reducer u_reducer (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookahead_emit     (lookahead_emit),
    .lookahead_tag      (lookahead_tag),
    .lookahead_list_end (lookahead_list_end),
    .sc_ret_valid       (sc_ret_valid),
    .sc_ret_ok          (sc_ret_ok),
    .sc_ret_scale       (sc_ret_scale),
    .sc_ret_tile        (sc_ret_tile),
    .head_tile          (head_tile),
    .tile_free          (tile_free),
    .cfg_bias           (cfg_bias),
    .record_in_use      (record_in_use),
    .exponent_sent      (exponent_sent),
    .ex_valid           (ex_valid),
    .ex_tile            (ex_tile),
    .ex_scale           (ex_scale),
    .tile_exp           (record_exp),
    .tile_bad           (record_bad),
    .ev_overflow        (ev_overflow)
  );

  // element scheduler
  logic [4:0] head_beat;
  logic [3:0] slot_ok;
  logic       element_starved;

  agu_elem_sched u_elem_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cand_addr      (element_addr),
    .cand_tag       (element_tag),
    .cand_beat      (element_beat),
    .cand_seq       (element_seq),
    .cand_token     (element_token),
    .allow          (element_allow),
    .emit           (element_emit),
    .lookahead_emit (lookahead_emit),
    .head_beat      (head_beat),
    .head_tile      (head_tile),
    .exponent_sent  (exponent_sent),
    .slot_ok        (slot_ok),
    .claim_valid    (claim_valid),
    .claim_slice    (claim_slice),
    .claim_bank     (claim_bank),
    .issue          (element_issue),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .rd_tag         (rd_tag),
    .rd_beat        (rd_beat),
    .rd_token       (rd_token),
    .starved        (element_starved)
  );

  // reorder slot mirrors
  logic [3:0][4:0] window;
  logic [3:0]      drain_valid;
  logic [3:0][3:0] drain_entry;
  logic [3:0][1:0] drain_slot;
  logic [3:0][1:0] drain_lane;
  logic [3:0]      protocol;

  for (genvar slice = 0; slice < 4; slice++) begin : g_mirror
    agu_slot_mirror u_slot_mirror (
      .clk         (clk),
      .rst_n       (rst_n),
      .issue       (element_issue[slice]),
      .rd_valid    (rd_valid[slice]),
      .rd_beat     (rd_beat[5*slice +: 5]),
      .rd_lane     (rd_tag[8*slice +: 2]),
      .window      (window),
      .dr_valid    (dr_valid[slice]),
      .slot_ok     (slot_ok[slice]),
      .drain_valid (drain_valid[slice]),
      .drain_entry (drain_entry[slice]),
      .drain_lane  (drain_lane[slice]),
      .protocol    (protocol[slice])
    );

    assign drain_slot[slice] = drain_entry[slice][1:0];
  end

  // beat table
  logic [3:0][3:0]              element_entry_index;
  logic [BEAT_TABLE_DEPTH-1:0] head_select;
  logic                        send;
  logic                        head_complete;
  logic [3:0]                  head_mask;
  logic                        head_end;
  logic                        head_last;

  logic [3:0][4:0] element_offset;

  for (genvar j = 0; j < 4; j++) begin : g_entry_index
    assign element_entry_index[j] = element_beat[j][3:0];
    assign element_offset[j] = element_tag[j][4:0];
  end

  agu_beat_table u_beat_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .emit          (element_emit),
    .cand_offset   (element_offset),
    .cand_entry    (element_entry_index),
    .cand_list_end (element_list_end),
    .drain_valid   (drain_valid),
    .drain_entry   (drain_entry),
    .drain_lane    (drain_lane),
    .head_select   (head_select),
    .send          (send),
    .head_complete (head_complete),
    .head_mask     (head_mask),
    .head_end      (head_end),
    .head_last     (head_last)
  );

  // beat buffer
  logic [BEAT_SLOTS-1:0] head_slot;
  logic [1023:0]         head_data;
  logic [3:0]            head_error;

  agu_beat_buffer u_beat_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .drain_lane  (drain_lane),
    .dr_data     (dr_data),
    .dr_error    (dr_error),
    .head_slot   (head_slot),
    .head_data   (head_data),
    .head_error  (head_error)
  );

  // tile output
  agu_tile_out u_tile_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .head_complete   (head_complete),
    .head_mask       (head_mask),
    .head_end        (head_end),
    .head_last       (head_last),
    .head_data       (head_data),
    .head_error      (head_error),
    .record_exp      (record_exp),
    .record_bad      (record_bad),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tile_data),
    .tile_exp        (tile_exp),
    .tile_mask       (tile_mask),
    .tile_end        (tile_end),
    .tile_last       (tile_last),
    .tile_error      (tile_error),
    .send            (send),
    .tile_free       (tile_free),
    .head_beat       (head_beat),
    .head_select     (head_select),
    .head_slot       (head_slot),
    .head_tile       (head_tile),
    .window          (window),
    .ev_blocks       (ev_blocks),
    .ev_block_errors (ev_block_errors),
    .ev_list         (ev_list)
  );

  assign dr_head = head_beat;

  // report drain mismatches and write starvation
  assign ev_protocol = |protocol;

  assign wr_hold = lookahead_starved | element_starved;

endmodule
