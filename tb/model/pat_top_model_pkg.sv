// Top-level reference model: code generators, channels and record checks
package pat_top_model_pkg;
  import pat_channel_model_pkg::*;

  // One step of the G1 and G2 registers
  function automatic void gold_step(inout logic [9:0] g1, inout logic [9:0] g2);
    logic g1_feedback;
    logic g2_feedback;
    g1_feedback = g1[2] ^ g1[9];
    g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
    g1 = {g1[8:0], g1_feedback};
    g2 = {g2[8:0], g2_feedback};
  endfunction

  class pat_generator_model;
    // Active state
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [31:0] phase;
    logic [31:0] rate;

    // Pending set
    logic [9:0]  g2_init;
    logic [31:0] code_rate;
    logic [31:0] code_phase;
    logic [9:0]  chip_index;
    logic [15:0] offset;
    logic [15:0] apply_epoch;
    bit          armed;
    int unsigned applied;

    function new();
      reset();
    endfunction

    function automatic void reset();
      g1 = 10'h3ff;
      g2 = 10'h3ff;
      phase = '0;
      rate = '0;
      g2_init = 10'h3ff;
      code_rate = '0;
      code_phase = '0;
      chip_index = '0;
      offset = '0;
      apply_epoch = '0;
      armed = 1'b0;
      applied = 0;
    endfunction

    // Register write at offset 0x00..0x18 of the generator block
    function automatic void write_register(input logic [4:0] address, input logic [31:0] data);
      case (address)
        5'h00: begin g2_init = data[9:0]; armed = 1'b0; end
        5'h04: begin code_rate = data; armed = 1'b0; end
        5'h08: begin code_phase = data; armed = 1'b0; end
        5'h0C: begin chip_index = data[9:0]; armed = 1'b0; end
        5'h10: begin offset = data[15:0]; armed = 1'b0; end
        5'h14: begin apply_epoch = data[15:0]; armed = 1'b0; end
        5'h18: armed = data[0];
        default: ;
      endcase
    endfunction

    function automatic logic [31:0] read_register(input logic [4:0] address);
      case (address)
        5'h00: return {22'h0, g2_init};
        5'h04: return code_rate;
        5'h08: return code_phase;
        5'h0C: return {22'h0, chip_index};
        5'h10: return {16'h0, offset};
        5'h14: return {16'h0, apply_epoch};
        5'h18: return {31'h0, armed};
        default: return 32'h0;
      endcase
    endfunction

    // Chip for one accepted sample; new_count is EPOCH_COUNT after this sample's strobe
    function automatic bit sample(input bit strobe, input logic [15:0] new_count, output bit code_load);
      bit chip;
      logic [32:0] sum;
      int steps;
      code_load = 1'b0;
      if (strobe && armed && new_count == apply_epoch) begin
        g1 = 10'h3ff;
        g2 = g2_init;
        steps = (chip_index == 10'd1023) ? 0 : int'(chip_index);
        for (int k = 0; k < steps; k++) begin
          gold_step(g1, g2);
        end
        chip = g1[9] ^ g2[9];
        sum = {1'b0, code_phase} + {1'b0, code_rate};
        rate = code_rate;
        code_load = 1'b1;
        armed = 1'b0;
        applied++;
      end else begin
        chip = g1[9] ^ g2[9];
        sum = {1'b0, phase} + {1'b0, rate};
      end
      phase = sum[31:0];
      if (sum[32]) begin
        gold_step(g1, g2);
      end
      return chip;
    endfunction
  endclass

  // Top and four channels, fed with every accepted sample
  class pat_top_model;
    pat_generator_model generators[4];
    pat_channel_model   channels[4];
    logic [15:0]        epoch_count;
    int                 lags;

    function new(input int lag_count);
      lags = lag_count;
      for (int k = 0; k < 4; k++) begin
        generators[k] = new();
        channels[k] = new(k, lag_count);
      end
      epoch_count = '0;
    endfunction

    function automatic void reset();
      epoch_count = '0;
      for (int k = 0; k < 4; k++) begin
        generators[k].reset();
        channels[k].reset();
      end
    endfunction

    function automatic void sample(input logic [7:0] data, input bit strobe);
      bit chip;
      bit code_load;
      if (strobe) begin
        epoch_count = epoch_count + 16'd1;
      end
      for (int k = 0; k < 4; k++) begin
        chip = generators[k].sample(strobe, epoch_count, code_load);
        channels[k].sample(data, strobe, chip, code_load);
      end
    endfunction

    // Generator register write; OFFSET also goes to the channel
    function automatic void write_generator(input int k, input logic [4:0] address, input logic [31:0] data);
      generators[k].write_register(address, data);
      if (address == 5'h10) begin
        channels[k].write_register(6'h08, {16'h0, data[15:0]});
      end
    endfunction
  endclass

  // Per-channel record scoreboard with the drop rule
  class pat_record_checker;
    int          lags;
    int unsigned received[4];
    int unsigned matched[4];
    int unsigned dropped[4];
    int unsigned drop_captures[4][$];
    int unsigned clears[4][$];
    int unsigned lost_flags[4];
    int unsigned mismatches;
    int unsigned format_errors;
    string       first_error;
    int unsigned error_lines;

    // Sample count at the close of the epoch of the record matched last
    longint unsigned matched_closed_at;

    function new(input int lag_count);
      lags = lag_count;
      mismatches = 0;
      format_errors = 0;
      first_error = "";
      error_lines = 0;
      matched_closed_at = 0;
      for (int k = 0; k < 4; k++) begin
        received[k] = 0;
        matched[k] = 0;
        dropped[k] = 0;
        lost_flags[k] = 0;
      end
    endfunction

    function automatic void note(input string text);
      if (first_error == "") begin
        first_error = text;
      end
      if (error_lines < 12) begin
        $display("MISMATCH %0.1f ns: %s", $realtime, text);
        error_lines++;
      end
    endfunction

    // LOSS_COUNT cleared; records from serial on are captured after the clear
    function automatic void clear_loss(input int k, input int unsigned serial);
      clears[k].push_back(serial);
    endfunction

    // LOSS_COUNT at the capture of record serial: drops captured since the last clear before it
    function automatic int unsigned loss_count(input int k, input int unsigned serial);
      int unsigned since;
      int unsigned count;
      since = 0;
      foreach (clears[k][c]) begin
        if (clears[k][c] <= serial) begin
          since = clears[k][c];
        end
      end
      count = 0;
      foreach (drop_captures[k][d]) begin
        if (drop_captures[k][d] >= since && drop_captures[k][d] <= serial) begin
          count++;
        end
      end
      return count;
    endfunction

    // Same record apart from the channel id and the loss fields
    function automatic bit same_record(input logic [63:0] words[$], input pat_record expected);
      logic [63:0] mask;
      if (words.size() != expected.words.size()) begin
        return 1'b0;
      end
      foreach (words[w]) begin
        mask = (w == 0) ? 64'h1f00_00ff_ffff_ffff : 64'hffff_ffff_ffff_ffff;
        if ((words[w] & mask) !== (expected.words[w] & mask)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Check one record taken from the stream against the channel model
    function automatic void check(input logic [63:0] words[$], input pat_channel_model model);
      int k;
      int found;
      int skipped;
      logic [63:0] expected_word;
      logic [15:0] expected_count;
      bit expected_lost;
      k = int'(words[0][63:62]);
      received[k]++;
      if (words.size() != RECORD_HEADER_WORDS + lags) begin
        format_errors++;
        note($sformatf("channel %0d record of %0d words, expected %0d", k, words.size(), RECORD_HEADER_WORDS + lags));
        return;
      end
      found = -1;
      foreach (model.records[r]) begin
        if (same_record(words, model.records[r])) begin
          found = r;
          break;
        end
      end
      if (found < 0) begin
        mismatches++;
        if (model.records.size() == 0) begin
          note($sformatf("channel %0d record for epoch %0d that the model never made", k, words[0][25:17]));
        end else begin
          foreach (words[w]) begin
            expected_word = model.records[0].words[w];
            if (w == 0) begin
              expected_word = (expected_word & 64'h1f00_00ff_ffff_ffff) | (words[0] & ~64'h1f00_00ff_ffff_ffff);
            end
            if (words[w] !== expected_word) begin
              note($sformatf("channel %0d epoch %0d word %0d: got %016h, expected %016h", k,
                             model.records[0].epoch, w, words[w], expected_word));
            end
          end
          void'(model.records.pop_front());
        end
        return;
      end

      // Records passed over were dropped by the channel
      // A record is dropped when the next one is captured
      skipped = found;
      for (int r = 0; r < skipped; r++) begin
        drop_captures[k].push_back(model.records[0].serial + 1);
        void'(model.records.pop_front());
      end
      dropped[k] += skipped;
      expected_lost = skipped > 0;
      expected_count = 16'((loss_count(k, model.records[0].serial) > 16'hffff) ? 16'hffff :
                           loss_count(k, model.records[0].serial));
      if (words[0][61] !== expected_lost || words[0][55:40] !== expected_count) begin
        mismatches++;
        note($sformatf("channel %0d epoch %0d: lost %0d count %0d, expected lost %0d count %0d after %0d drops",
                       k, model.records[0].epoch, words[0][61], words[0][55:40], expected_lost, expected_count, skipped));
      end
      if (words[0][61]) begin
        lost_flags[k]++;
      end
      matched_closed_at = model.records[0].closed_at;
      void'(model.records.pop_front());
      matched[k]++;
    endfunction
  endclass

endpackage
