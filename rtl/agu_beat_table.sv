// Output beat table

module agu_beat_table
  import agu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  emit,
  input  logic [3:0][4:0]             cand_offset,
  input  logic [3:0][3:0]             cand_entry,
  input  logic [3:0]                  cand_list_end,
  input  logic [3:0]                  drain_valid,
  input  logic [3:0][3:0]             drain_entry,
  input  logic [3:0][1:0]             drain_lane,
  input  logic [BEAT_TABLE_DEPTH-1:0] head_select,
  input  logic                        send,
  output logic                        head_complete,
  output logic [3:0]                  head_mask,
  output logic                        head_end,
  output logic                        head_last
);

  localparam int INDEX_BITS = $clog2(BEAT_TABLE_DEPTH);

  // beat entries
  logic [BEAT_TABLE_DEPTH-1:0]      closed;
  logic [BEAT_TABLE_DEPTH-1:0][1:0] last_lane;
  logic [BEAT_TABLE_DEPTH-1:0]      tile_end;
  logic [BEAT_TABLE_DEPTH-1:0]      list_end;
  logic [BEAT_TABLE_DEPTH-1:0][3:0] filled;
  logic [BEAT_TABLE_DEPTH-1:0]      complete;

  // Register the expander's blocks before closing beats. A beat closes long before its
  // lanes can fill.
  logic [3:0]      emit_q;
  logic [3:0][3:0] entry_q;
  logic [3:0][4:0] offset_q;
  logic [3:0]      list_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q <= '0;
    end else begin
      emit_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= cand_entry;
    offset_q <= cand_offset;
    list_end_q <= cand_list_end;
  end

  // close a beat at its lane 3 block or at the last block of its list
  logic [BEAT_TABLE_DEPTH-1:0]      close;
  logic [BEAT_TABLE_DEPTH-1:0][1:0] close_lane;
  logic [BEAT_TABLE_DEPTH-1:0]      close_tile_end;
  logic [BEAT_TABLE_DEPTH-1:0]      close_list_end;

  always_comb begin
    close = '0;
    close_lane = '0;
    close_tile_end = '0;
    close_list_end = '0;
    for (int j = 0; j < 4; j++) begin
      logic [INDEX_BITS-1:0] entry;
      logic [4:0]            tag;
      entry = entry_q[j];
      tag = offset_q[j];
      if (emit_q[j] & ((tag[1:0] == 2'd3) | list_end_q[j])) begin
        close[entry] = 1'b1;
        close_lane[entry] = tag[1:0];
        close_tile_end[entry] = (tag[4:0] == 5'd31) | list_end_q[j];
        close_list_end[entry] = list_end_q[j];
      end
    end
  end

  // mark lanes filled by the drained blocks
  logic [BEAT_TABLE_DEPTH-1:0][3:0] fill;

  always_comb begin
    for (int entry = 0; entry < BEAT_TABLE_DEPTH; entry++) begin
      logic [3:0] lanes;
      lanes = '0;
      for (int slice = 0; slice < 4; slice++) begin
        if (drain_valid[slice] & (drain_entry[slice] == INDEX_BITS'(entry))) begin
          lanes[drain_lane[slice]] = 1'b1;
        end
      end
      fill[entry] = lanes;
    end
  end

  // expand the last lane into a mask
  logic [BEAT_TABLE_DEPTH-1:0][3:0] mask;

  always_comb begin
    for (int entry = 0; entry < BEAT_TABLE_DEPTH; entry++) begin
      logic [3:0] lanes;
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = 2'(lane) <= last_lane[entry];
      end
      mask[entry] = lanes;
    end
  end

  // free the head entry when its beat is sent
  logic [BEAT_TABLE_DEPTH-1:0] clear;

  assign clear = head_select & {BEAT_TABLE_DEPTH{send}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
      filled <= '0;
      complete <= '0;
    end else begin
      for (int entry = 0; entry < BEAT_TABLE_DEPTH; entry++) begin
        logic [3:0] filled_next;
        filled_next = filled[entry] | fill[entry];
        if (clear[entry]) begin
          closed[entry] <= 1'b0;
          filled[entry] <= '0;
          complete[entry] <= 1'b0;
        end else begin
          if (close[entry]) begin
            closed[entry] <= 1'b1;
          end
          filled[entry] <= filled_next;
          complete[entry] <= closed[entry] & (&(filled_next | ~mask[entry]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BEAT_TABLE_DEPTH; entry++) begin
      if (!rst_n) begin
        last_lane[entry] <= '0;
        tile_end[entry] <= 1'b0;
        list_end[entry] <= 1'b0;
      end else if (close[entry]) begin
        last_lane[entry] <= close_lane[entry];
        tile_end[entry] <= close_tile_end[entry];
        list_end[entry] <= close_list_end[entry];
      end
    end
  end

  // select the head beat
  always_comb begin
    logic [1:0] lane;
    head_complete = |(complete & head_select);
    lane = '0;
    head_end = 1'b0;
    head_last = 1'b0;
    for (int entry = 0; entry < BEAT_TABLE_DEPTH; entry++) begin
      lane = lane | (last_lane[entry] & {2{head_select[entry]}});
      head_end = head_end | (tile_end[entry] & head_select[entry]);
      head_last = head_last | (list_end[entry] & head_select[entry]);
    end
    for (int l = 0; l < 4; l++) begin
      head_mask[l] = 2'(l) <= lane;
    end
  end

endmodule
