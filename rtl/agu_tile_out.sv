// Tile output port

module agu_tile_out
  import agu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_async_n,
  input  logic                        head_complete,
  input  logic [3:0]                  head_mask,
  input  logic                        head_end,
  input  logic                        head_last,
  input  logic [1023:0]               head_data,
  input  logic [3:0]                  head_error,
  input  logic [7:0][7:0]             record_exp,
  input  logic [7:0]                  record_bad,
  output logic                        tile_valid,
  input  logic                        tile_ready,
  output logic [1023:0]               tile_data,
  output logic [7:0]                  tile_exp,
  output logic [3:0]                  tile_mask,
  output logic                        tile_end,
  output logic                        tile_last,
  output logic [3:0]                  tile_error,
  output logic                        send,
  output logic                        tile_free,
  output logic [4:0]                  head_beat,
  output logic [BEAT_TABLE_DEPTH-1:0] head_select,
  output logic [BEAT_SLOTS-1:0]       head_slot,
  output logic [2:0]                  head_tile,
  output logic [3:0][4:0]             window,
  output logic [2:0]                  ev_blocks,
  output logic [2:0]                  ev_block_errors,
  output logic                        ev_list
);

  // send the head beat once all its lanes are in
  assign tile_valid = head_complete & rst_async_n;
  assign send = tile_valid & tile_ready;
  assign tile_free = send & head_end;

  // drive the beat and its tile exponent
  logic [7:0] exponent;
  logic       bad;

  always_comb begin
    exponent = '0;
    bad = 1'b0;
    for (int record = 0; record < 8; record++) begin
      exponent = exponent | (record_exp[record] & {8{head_tile == 3'(record)}});
      bad = bad | (record_bad[record] & (head_tile == 3'(record)));
    end
  end

  assign tile_data = head_data;
  assign tile_exp = exponent;
  assign tile_mask = head_mask;
  assign tile_end = head_end;
  assign tile_last = head_last;
  assign tile_error = bad ? 4'hF : (head_error & head_mask);

  // advance the head beat and head tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= '0;
      head_select <= BEAT_TABLE_DEPTH'(1);
      head_slot <= BEAT_SLOTS'(1);
      head_tile <= '0;
    end else if (send) begin
      head_beat <= head_beat + 5'd1;
      head_select <= {head_select[BEAT_TABLE_DEPTH-2:0], head_select[BEAT_TABLE_DEPTH-1]};
      head_slot <= {head_slot[BEAT_SLOTS-2:0], head_slot[BEAT_SLOTS-1]};
      if (head_end) begin
        head_tile <= head_tile + 3'd1;
      end
    end
  end

  // Delay the drain window by one edge to match the slices' input register.
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      if (!rst_n) begin
        window[offset] <= 5'(offset);
      end else begin
        window[offset] <= head_beat + 5'(offset);
      end
    end
  end

  // count delivered blocks
  logic [3:0] error_lanes;

  assign error_lanes = tile_error & head_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_blocks <= '0;
      ev_block_errors <= '0;
      ev_list <= 1'b0;
    end else begin
      ev_blocks <= send ? 3'(head_mask[0]) + 3'(head_mask[1]) + 3'(head_mask[2]) + 3'(head_mask[3]) : 3'd0;
      ev_block_errors <= send ? 3'(error_lanes[0]) + 3'(error_lanes[1]) + 3'(error_lanes[2]) + 3'(error_lanes[3]) : 3'd0;
      ev_list <= send & head_last;
    end
  end

endmodule
