// Bootes-AGU testbench package

package agu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PLL_CTRL = 12'h004;
  localparam logic [11:0] REG_PLL_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h100;
  localparam logic [11:0] REG_INJECT = 12'h104;
  localparam logic [11:0] REG_ERR_STATUS = 12'h108;
  localparam logic [11:0] REG_ERR_COUNT = 12'h10C;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h110;
  localparam logic [11:0] REG_LIST_COUNT = 12'h114;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'h4147_5501;
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0800;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0E00;

  // ERR_STATUS bits
  localparam int ST_PARITY = 0;
  localparam int ST_SPARITY = 1;
  localparam int ST_TOKEN = 2;
  localparam int ST_NAN = 3;
  localparam int ST_SCALE = 4;
  localparam int ST_PROTOCOL = 5;
  localparam int ST_OVERFLOW = 6;

  // AHB response codes returned by the bench master
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_FAULT = 3;

  // even parity of each 32-bit group of a block
  function automatic logic [7:0] element_parity(input logic [255:0] data);
    logic [7:0] parity;
    for (int group = 0; group < 8; group++) begin
      parity[group] = ^data[32*group +: 32];
    end
    return parity;
  endfunction

  // scale word as the slice stores it, with the INJECT bits applied
  function automatic logic [31:0] scale_word(input logic [7:0] scale, input logic [11:0] token,
                                             input logic [255:0] data, input logic [1:0] inject);
    logic [31:0] word;
    word = '0;
    word[7:0] = scale;
    word[19:8] = token;
    word[27:20] = element_parity(data) ^ {8{inject[0]}};
    word[28] = (^word[19:0]) ^ inject[1];
    return word;
  endfunction

  // scale-word parity over scale and token
  function automatic bit scale_parity_good(input logic [31:0] word);
    return (^word[19:0]) == word[28];
  endfunction

  // a scale that enters the tile maximum
  function automatic bit scale_usable(input logic [31:0] word);
    return scale_parity_good(word) && (word[7:0] != 8'hFF);
  endfunction

  // E4M3 NaN: exponent 15 and mantissa 7, either sign
  function automatic bit is_nan(input logic [7:0] x);
    return (x[6:3] == 4'hF) && (x[2:0] == 3'h7);
  endfunction

  // Rescale one E4M3 element by 2^shift to a saturating 8-bit integer.
  // Bit 8 of the result flags a NaN input, whose byte is 0.
  function automatic logic [8:0] rescale_element(input logic [7:0] x, input int shift);
    int exponent;
    int mantissa;
    int power;
    int magnitude;
    int drop;
    int quotient;
    int remainder;
    int half;
    logic [7:0] result;

    if (is_nan(x)) begin
      return 9'h100;
    end

    // decode the significand and exponent
    exponent = (x[6:3] == 0) ? 1 : int'(x[6:3]);
    mantissa = (x[6:3] == 0) ? int'(x[2:0]) : 8 + int'(x[2:0]);
    power = exponent - 10 + shift;

    // shift left with saturation, or right with round half to even
    if (power >= 0) begin
      if (mantissa == 0) begin
        magnitude = 0;
      end else if (power > 7) begin
        magnitude = 127;
      end else begin
        magnitude = mantissa << power;
        if (magnitude > 127) begin
          magnitude = 127;
        end
      end
    end else begin
      drop = -power;
      if (drop > 6) begin
        magnitude = 0;
      end else begin
        quotient = mantissa >> drop;
        remainder = mantissa & ((1 << drop) - 1);
        half = 1 << (drop - 1);
        if ((remainder > half) || ((remainder == half) && quotient[0])) begin
          quotient = quotient + 1;
        end
        magnitude = quotient;
      end
    end

    // apply the sign
    result = x[7] ? 8'(-magnitude) : 8'(magnitude);
    return {1'b0, result};
  endfunction

  // Rescale a whole block. Returns {nan_seen, 256 data bits}.
  function automatic logic [256:0] rescale_block(input logic [255:0] data, input int shift);
    logic [255:0] out;
    logic nan_seen;
    logic [8:0] lane;
    nan_seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      lane = rescale_element(data[8*i +: 8], shift);
      out[8*i +: 8] = lane[7:0];
      nan_seen = nan_seen | lane[8];
    end
    return {nan_seen, out};
  endfunction

  function automatic bit has_nan(input logic [255:0] data);
    for (int i = 0; i < 32; i++) begin
      if (is_nan(data[8*i +: 8])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // xorshift random source for stimulus
  class agu_random;
    int unsigned state;

    function new(input int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction

    // random E4M3 elements without NaN
    function logic [255:0] elements();
      logic [255:0] data;
      data = wide();
      for (int i = 0; i < 32; i++) begin
        if (is_nan(data[8*i +: 8])) begin
          data[8*i] = 1'b0;
        end
      end
      return data;
    endfunction

    function logic [516:0] weight();
      logic [516:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = next();
      end
      value[516:512] = 5'(next());
      return value;
    endfunction

    // token entry with random bits in the ignored field
    function logic [31:0] entry(input int token, input int first, input int count, input bit last);
      logic [31:0] value;
      value = '0;
      value[11:0] = 12'(token);
      value[18:12] = 7'(first);
      value[25:19] = 7'(count - 1);
      value[30:26] = 5'(next());
      value[31] = last;
      return value;
    endfunction
  endclass

  // block as read at its entry's acceptance, and a write that came later
  typedef struct packed {
    logic [11:0] addr;
    logic [11:0] token;
    logic [31:0] word;
    logic [255:0] data;
    logic late;
    logic [31:0] late_word;
    logic [255:0] late_data;
  } block_t;

  // expected lane: up to four accepted outcomes
  typedef struct packed {
    logic [11:0] addr;
    logic [11:0] token;
    logic [31:0] word;
    logic [255:0] data;
    logic late;
    logic [2:0] count;
    logic [3:0] err;
    logic [3:0][6:0] must;
    logic [3:0][6:0] may;
    logic [3:0][1:0] kind;
    logic [3:0][255:0] value;
  } lane_t;

  typedef struct packed {
    lane_t [3:0] lane;
    logic [3:0] mask;
    logic tile_end;
    logic tile_last;
    logic [7:0] exponent;
    logic overflow;
    logic first;
    logic [7:0] max_scale;
    logic signed [7:0] bias;
  } beat_t;

  // Reference model of the unit as seen at its ports: memory image, register
  // mirrors, the stream of accepted entries and the beats it must produce.
  class agu_model;
    logic [255:0] mem_data [4096];
    logic [31:0] mem_word [4096];

    // core register mirrors
    int cfg_shift;
    int cfg_bias;
    logic [1:0] cfg_inject;
    int unsigned reg_blocks;
    int unsigned reg_lists;
    int unsigned reg_errs;
    logic [6:0] status_must;
    logic [6:0] status_may;

    // stream under construction and beats expected
    block_t builder [$];
    beat_t expected [$];

    // statistics
    int errors;
    int unsigned total_blocks;
    int unsigned total_lists;
    int unsigned total_beats;
    int late_writes;
    bit allow_late_writes;
    int outcome_count [4];

    function new();
      for (int i = 0; i < 4096; i++) begin
        mem_data[i] = '0;
        mem_word[i] = '0;
      end
      errors = 0;
      total_blocks = 0;
      total_lists = 0;
      total_beats = 0;
      late_writes = 0;
      allow_late_writes = 1'b0;
      for (int i = 0; i < 4; i++) begin
        outcome_count[i] = 0;
      end
      core_reset();
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= 25) begin
        $display("[%0.3f ns] ERROR %s", $realtime, message);
      end
    endfunction

    // what a core reset clears
    function void core_reset();
      builder.delete();
      expected.delete();
      cfg_shift = 0;
      cfg_bias = -2;
      cfg_inject = 2'b00;
      reg_blocks = 0;
      reg_lists = 0;
      reg_errs = 0;
      status_must = '0;
      status_may = '0;
    endfunction


    function bit busy();
      return (builder.size() != 0) || (expected.size() != 0);
    endfunction

    // outcome of one block read as (word, data) in a tile of maximum scale max_scale
    function void block_outcome(input logic [31:0] word, input logic [255:0] data,
                                input logic [11:0] token, input int max_scale, input int bias,
                                input bit overflow, output logic [255:0] value, output logic err,
                                output logic [6:0] must, output logic [6:0] may);
      logic [256:0] scaled;
      bit parity_bad;
      bit sparity_bad;
      bit token_bad;
      bit scale_bad;

      parity_bad = element_parity(data) != word[27:20];
      sparity_bad = !scale_parity_good(word);
      token_bad = word[19:8] != token;
      scale_bad = word[7:0] == 8'hFF;
      must = '0;
      may = '0;
      must[ST_PARITY] = parity_bad;
      must[ST_SPARITY] = sparity_bad;
      must[ST_TOKEN] = token_bad;
      must[ST_SCALE] = scale_bad;

      // zero a failed block; a NaN inside it may or may not be reported as well
      if (parity_bad || sparity_bad || token_bad || scale_bad) begin
        value = '0;
        err = 1'b1;
        may[ST_NAN] = has_nan(data);
      end else begin
        scaled = rescale_block(data, int'(word[7:0]) - max_scale + bias);
        value = scaled[255:0];
        err = scaled[256];
        must[ST_NAN] = scaled[256];
      end
      if (overflow) begin
        err = 1'b1;
      end
    endfunction

    function void add_option(inout lane_t lane, input logic [31:0] word, input logic [255:0] data,
                             input int max_scale, input int bias, input bit overflow, input int kind);
      logic [255:0] value;
      logic err;
      logic [6:0] must;
      logic [6:0] may;
      int count;

      block_outcome(word, data, lane.token, max_scale, bias, overflow, value, err, must, may);
      count = int'(lane.count);
      for (int k = 0; k < count; k++) begin
        if ((lane.value[k] == value) && (lane.err[k] == err)) begin
          lane.may[k] = lane.may[k] | may | (lane.must[k] ^ must);
          lane.must[k] = lane.must[k] & must;
          return;
        end
      end
      lane.value[count] = value;
      lane.err[count] = err;
      lane.must[count] = must;
      lane.may[count] = may;
      lane.kind[count] = 2'(kind);
      lane.count = 3'(count + 1);
    endfunction

    // A late write may leave the tile maximum in doubt. The model only
    // predicts cases where another block holds the maximum.
    function bit max_unaffected(input logic [31:0] old_word, input logic [31:0] new_word,
                                input int max_scale);
      bit old_ok;
      bit new_ok;
      old_ok = !scale_usable(old_word) || (int'(old_word[7:0]) < max_scale);
      new_ok = !scale_usable(new_word) || (int'(new_word[7:0]) < max_scale);
      return old_ok && new_ok;
    endfunction

    function void add_late_options(inout lane_t lane, input logic [31:0] new_word,
                                   input logic [255:0] new_data, input int max_scale, input int bias,
                                   input bit overflow);
      if (lane.late || !max_unaffected(lane.word, new_word, max_scale)) begin
        fail($sformatf("model cannot predict block 0x%03h written twice or at its tile maximum in flight",
                       lane.addr));
      end
      lane.late = 1'b1;
      add_option(lane, new_word, new_data, max_scale, bias, overflow, 1);
      add_option(lane, lane.word, new_data, max_scale, bias, overflow, 2);
      add_option(lane, new_word, lane.data, max_scale, bias, overflow, 3);
    endfunction

    function void finalize_tile(input bit list_end);
      int blocks;
      int beats;
      int max_scale;
      int exponent;
      bit any_scale;
      bit overflow;
      beat_t beat;
      lane_t lane;
      block_t block;

      // tile maximum of the usable scales
      blocks = builder.size();
      max_scale = 0;
      any_scale = 1'b0;
      foreach (builder[i]) begin
        if (scale_usable(builder[i].word)) begin
          any_scale = 1'b1;
          if (int'(builder[i].word[7:0]) > max_scale) begin
            max_scale = int'(builder[i].word[7:0]);
          end
        end
      end
      exponent = max_scale - cfg_bias;
      overflow = !any_scale || (exponent < 0) || (exponent > 254);

      // split into beats of four lanes
      beats = (blocks + 3) / 4;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int j = 0; j < 4; j++) begin
          if (4 * b + j < blocks) begin
            block = builder[4 * b + j];
            lane = '0;
            lane.addr = block.addr;
            lane.token = block.token;
            lane.word = block.word;
            lane.data = block.data;
            add_option(lane, block.word, block.data, max_scale, cfg_bias, overflow, 0);
            if (block.late) begin
              add_late_options(lane, block.late_word, block.late_data, max_scale, cfg_bias, overflow);
            end
            beat.lane[j] = lane;
            beat.mask[j] = 1'b1;
          end
        end
        beat.tile_end = (b == beats - 1);
        beat.tile_last = list_end && (b == beats - 1);
        beat.exponent = overflow ? 8'hFF : 8'(exponent);
        beat.overflow = overflow;
        beat.first = (b == 0);
        beat.max_scale = 8'(max_scale);
        beat.bias = 8'(cfg_bias);
        expected.push_back(beat);
      end
      builder.delete();
    endfunction

    // a NoC write taken at an edge
    function void write(input logic [11:0] addr, input logic [255:0] data, input logic [7:0] scale);
      logic [31:0] word;
      beat_t beat;
      lane_t lane;
      bit hit;

      word = scale_word(scale, 12'(int'(addr) >> cfg_shift), data, cfg_inject);
      hit = 1'b0;

      // blocks in flight may go out with either pair
      foreach (builder[i]) begin
        if (builder[i].addr == addr) begin
          if (builder[i].late) begin
            fail($sformatf("model cannot predict block 0x%03h written twice in flight", addr));
          end
          builder[i].late = 1'b1;
          builder[i].late_word = word;
          builder[i].late_data = data;
          hit = 1'b1;
        end
      end
      for (int i = 0; i < expected.size(); i++) begin
        beat = expected[i];
        for (int j = 0; j < 4; j++) begin
          if (beat.mask[j] && (beat.lane[j].addr == addr)) begin
            lane = beat.lane[j];
            add_late_options(lane, word, data, int'(beat.max_scale), int'($signed(beat.bias)),
                             beat.overflow);
            beat.lane[j] = lane;
            hit = 1'b1;
          end
        end
        expected[i] = beat;
      end
      if (hit) begin
        late_writes++;
        if (!allow_late_writes) begin
          fail($sformatf("write to block 0x%03h while it is in flight", addr));
        end
      end

      mem_data[addr] = data;
      mem_word[addr] = word;
    endfunction

    // a token entry taken at an edge
    function void entry(input logic [31:0] value);
      int token;
      int first;
      int count;
      bit last;
      int addr;
      block_t block;

      token = int'(value[11:0]);
      first = int'(value[18:12]);
      count = int'(value[25:19]) + 1;
      last = value[31];
      for (int i = 0; i < count; i++) begin
        addr = ((token << cfg_shift) + first + i) % 4096;
        block = '0;
        block.addr = 12'(addr);
        block.token = 12'(token);
        block.word = mem_word[addr];
        block.data = mem_data[addr];
        builder.push_back(block);
        if ((builder.size() == 32) || (last && (i == count - 1))) begin
          finalize_tile(last && (i == count - 1));
        end
      end
    endfunction

    // A beat taken at an edge, checked against the oldest expected beat.
    // Returns the number of blocks, and sets list_end on a list's last beat.
    function int beat(input logic [1023:0] data, input logic [7:0] exponent, input logic [3:0] mask,
                      input logic tile_end, input logic tile_last, input logic [3:0] error,
                      output bit list_end);
      beat_t want;
      lane_t lane;
      bit found;
      int blocks;
      int flagged;
      logic [255:0] got;

      list_end = 1'b0;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat (mask %b, exp %0d, end %b, last %b)", mask, exponent, tile_end,
                       tile_last));
        return 0;
      end
      want = expected.pop_front();

      // beat fields
      if ((mask != want.mask) || (tile_end != want.tile_end) || (tile_last != want.tile_last)
          || (exponent != want.exponent)) begin
        fail($sformatf("beat %0d: mask/end/last/exp %b/%b/%b/%0d, expected %b/%b/%b/%0d (block 0x%03h)",
                       total_beats, mask, tile_end, tile_last, exponent, want.mask, want.tile_end,
                       want.tile_last, want.exponent, want.lane[0].addr));
      end

      // lanes
      blocks = 0;
      flagged = 0;
      for (int j = 0; j < 4; j++) begin
        if (want.mask[j]) begin
          lane = want.lane[j];
          got = data[256*j +: 256];
          found = 1'b0;
          for (int k = 0; k < int'(lane.count); k++) begin
            if (!found && (lane.value[k] == got) && (lane.err[k] == error[j])) begin
              found = 1'b1;
              status_must = status_must | lane.must[k];
              status_may = status_may | lane.may[k];
              if (lane.late) begin
                outcome_count[lane.kind[k]]++;
              end
            end
          end
          if (!found) begin
            fail($sformatf("beat %0d lane %0d block 0x%03h: error %b data %h, expected error %b data %h",
                           total_beats, j, lane.addr, error[j], got, lane.err[0], lane.value[0]));
          end
          blocks++;
          if (error[j]) begin
            flagged++;
          end
        end
      end
      if (want.first && want.overflow) begin
        status_must[ST_OVERFLOW] = 1'b1;
      end

      // counters as the unit keeps them
      reg_blocks = reg_blocks + 32'(blocks);
      reg_errs = reg_errs + 32'(flagged);
      if (reg_errs > 32'hFFFF) begin
        reg_errs = 32'hFFFF;
      end
      total_blocks = total_blocks + 32'(blocks);
      total_beats++;
      if (want.tile_last) begin
        reg_lists++;
        total_lists++;
        list_end = 1'b1;
      end
      return blocks;
    endfunction

    // register writes that the unit took
    function void register_write(input logic [11:0] addr, input logic [31:0] data);
      case (addr)
        REG_CONFIG: begin
          cfg_shift = int'(data[2:0]);
          cfg_bias = int'($signed(data[11:8]));
        end
        REG_INJECT: cfg_inject = data[1:0];
        REG_ERR_STATUS: begin
          status_must = status_must & ~data[6:0];
          status_may = status_may & ~data[6:0];
        end
        REG_ERR_COUNT: reg_errs = 32'(data[15:0]);
        default: ;
      endcase
    endfunction
  endclass

endpackage
