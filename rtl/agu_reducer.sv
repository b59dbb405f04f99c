// Tile maximum reducer

module agu_reducer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lookahead_emit,
  input  logic [3:0][7:0] lookahead_tag,
  input  logic [3:0]      lookahead_list_end,
  input  logic [3:0]      sc_ret_valid,
  input  logic [3:0]      sc_ret_ok,
  input  logic [31:0]     sc_ret_scale,
  input  logic [11:0]     sc_ret_tile,
  input  logic [2:0]      head_tile,
  input  logic            tile_free,
  input  logic [3:0]      cfg_bias,
  output logic [7:0]      record_in_use,
  output logic [7:0]      exponent_sent,
  output logic            ex_valid,
  output logic [2:0]      ex_tile,
  output logic [7:0]      ex_scale,
  output logic [7:0][7:0] tile_exp,
  output logic [7:0]      tile_bad,
  output logic            ev_overflow
);

  // tile records
  logic [7:0]      closed;
  logic [7:0][5:0] count;
  logic [7:0][5:0] need;
  logic [7:0]      complete;
  logic [7:0][7:0] maximum;
  logic [7:0]      any_ok;
  logic [7:0]      exponent_new;

  // open and close tiles as the lookahead expands them
  logic [7:0]      open_tile;
  logic [7:0]      close_tile;
  logic [7:0][5:0] close_length;

  always_comb begin
    open_tile = '0;
    close_tile = '0;
    close_length = '0;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] tag;
      logic [2:0] tile;
      logic       tile_start;
      logic       tile_end;
      tag = lookahead_tag[j];
      tile = tag[7:5];
      tile_start = lookahead_emit[j] & (tag[4:0] == 5'd0);
      tile_end = lookahead_emit[j] & ((tag[4:0] == 5'd31) | lookahead_list_end[j]);
      if (tile_start) begin
        open_tile[tile] = 1'b1;
      end
      if (tile_end) begin
        close_tile[tile] = 1'b1;
        close_length[tile] = {1'b0, tag[4:0]} + 6'd1;
      end
    end
  end

  // Delay the close by one edge. No scale of the tile can return that early.
  logic [7:0]      close_q;
  logic [7:0][5:0] close_length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_q <= '0;
    end else begin
      close_q <= close_tile;
    end
  end

  always_ff @(posedge clk) begin
    close_length_q <= close_length;
  end

  // Register the scale returns before the merge. They come from the slices' pin edges,
  // and the merge takes most of a cycle on its own.
  logic [3:0]      return_valid;
  logic [3:0]      return_ok;
  logic [3:0][7:0] scale;
  logic [3:0][2:0] return_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= sc_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_ok <= sc_ret_ok;
    for (int slice = 0; slice < 4; slice++) begin
      scale[slice] <= sc_ret_scale[8*slice +: 8];
      return_tile[slice] <= sc_ret_tile[3*slice +: 3];
    end
  end

  // merge returns into each record, lower slice first on a tie
  logic [7:0][3:0] valid_scale;
  logic [7:0][2:0] returned;
  logic [7:0][5:0] count_next;
  logic [7:0][5:0] need_base;
  logic [7:0][5:0] need_next;
  logic [7:0]      complete_next;
  logic [7:0][7:0] maximum_next;

  always_comb begin
    for (int record = 0; record < 8; record++) begin
      logic [3:0] matched;
      logic [3:0] valid;
      logic [3:0] winner;
      logic [7:0] best;
      for (int slice = 0; slice < 4; slice++) begin
        matched[slice] = return_valid[slice] & (return_tile[slice] == 3'(record));
        valid[slice] = matched[slice] & return_ok[slice];
      end
      for (int slice = 0; slice < 4; slice++) begin
        winner[slice] = valid[slice] & (scale[slice] >= maximum[record]);
        for (int other = 0; other < 4; other++) begin
          if (other < slice) begin
            winner[slice] = winner[slice] & ~(valid[other] & (scale[other] >= scale[slice]));
          end
          if (other > slice) begin
            winner[slice] = winner[slice] & ~(valid[other] & (scale[other] > scale[slice]));
          end
        end
      end
      best = maximum[record] & {8{~|winner}};
      for (int slice = 0; slice < 4; slice++) begin
        best = best | (scale[slice] & {8{winner[slice]}});
      end
      valid_scale[record] = valid;
      returned[record] = 3'(matched[0]) + 3'(matched[1]) + 3'(matched[2]) + 3'(matched[3]);
      count_next[record] = count[record] + 6'(returned[record]);
      need_base[record] = close_q[record] ? close_length_q[record] - count[record] : need[record];
      need_next[record] = need_base[record] - 6'(returned[record]);
      complete_next[record] = need_base[record] == 6'(returned[record]);
      maximum_next[record] = best;
    end
  end

  // Pick from the records as registered, one edge after the last merge, to keep the
  // merge off the pick and broadcast path.
  logic [7:0] ready;
  logic [7:0] ready_rotated;
  logic [7:0] pick_rotated;
  logic [7:0] pick;

  always_comb begin
    logic earlier;
    for (int record = 0; record < 8; record++) begin
      ready[record] = closed[record] & complete[record] & ~exponent_sent[record];
    end
    for (int offset = 0; offset < 8; offset++) begin
      ready_rotated[offset] = ready[3'(offset) + head_tile];
    end
    earlier = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      pick_rotated[offset] = ready_rotated[offset] & ~earlier;
      earlier = earlier | ready_rotated[offset];
    end
    for (int record = 0; record < 8; record++) begin
      pick[record] = pick_rotated[3'(record) - head_tile];
    end
  end

  // broadcast one tile exponent per cycle
  logic [7:0] pick_scale;
  logic [2:0] pick_tile;

  always_comb begin
    pick_scale = '0;
    pick_tile = '0;
    for (int record = 0; record < 8; record++) begin
      pick_scale = pick_scale | (maximum[record] & {8{pick[record]}});
      pick_tile = pick_tile | (3'(record) & {3{pick[record]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    ex_tile <= pick_tile;
    ex_scale <= pick_scale;
  end

  // update the records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_in_use <= '0;
      closed <= '0;
      exponent_sent <= '0;
      exponent_new <= '0;
      any_ok <= '0;
      count <= '0;
      need <= '0;
      complete <= '0;
      maximum <= '0;
    end else begin
      for (int record = 0; record < 8; record++) begin
        count[record] <= count_next[record];
        maximum[record] <= maximum_next[record];
        any_ok[record] <= any_ok[record] | (|valid_scale[record]);
        need[record] <= need_next[record];
        complete[record] <= complete_next[record];
        if (close_q[record]) begin
          closed[record] <= 1'b1;
        end
        exponent_new[record] <= pick[record];
        if (pick[record]) begin
          exponent_sent[record] <= 1'b1;
        end
        if (tile_free & (head_tile == 3'(record))) begin
          record_in_use[record] <= 1'b0;
        end
        if (open_tile[record]) begin
          record_in_use[record] <= 1'b1;
          closed[record] <= 1'b0;
          exponent_sent[record] <= 1'b0;
          any_ok[record] <= 1'b0;
          count[record] <= '0;
          maximum[record] <= '0;
        end
      end
    end
  end

  // form the output exponent one edge after the broadcast
  logic [7:0]      exponent_bad;
  logic [7:0][7:0] exponent_out;

  always_comb begin
    for (int record = 0; record < 8; record++) begin
      logic signed [9:0] difference;
      difference = signed'({2'b00, maximum[record]}) - 10'(signed'(cfg_bias));
      exponent_bad[record] = ~any_ok[record] | (difference < 10'sd0) | (difference > 10'sd254);
      exponent_out[record] = exponent_bad[record] ? 8'd255 : difference[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
      tile_bad <= '0;
    end else begin
      ev_overflow <= |(exponent_new & exponent_bad);
      for (int record = 0; record < 8; record++) begin
        if (exponent_new[record]) begin
          tile_bad[record] <= exponent_bad[record];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int record = 0; record < 8; record++) begin
      if (!rst_n) begin
        tile_exp[record] <= '0;
      end else if (exponent_new[record]) begin
        tile_exp[record] <= exponent_out[record];
      end
    end
  end

endmodule
