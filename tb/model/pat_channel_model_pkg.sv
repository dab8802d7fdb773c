// Channel reference model
package pat_channel_model_pkg;

  localparam int RECORD_HEADER_WORDS = 5;
  localparam int MAX_LAGS = 24;

  // Rounding right shift, ties toward plus infinity
  function automatic logic signed [127:0] rsh(input logic signed [127:0] value, input int shift);
    logic signed [127:0] half;
    if (shift <= 0) begin
      return value;
    end
    half = 128'sd1 <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  // Clamp to 32-bit two's complement
  function automatic logic signed [31:0] sat32(input logic signed [127:0] value);
    if (value > 128'sd2147483647) begin
      return 32'sh7fff_ffff;
    end
    if (value < -128'sd2147483648) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [127:0] wide(input logic signed [31:0] value);
    logic signed [127:0] result;
    result = value;
    return result;
  endfunction

  // Kalman engine operations; products and quotients carry 26 extra fraction bits
  localparam int GAIN_SHIFT = 26;

  function automatic logic signed [31:0] op_add(input logic signed [31:0] c, input logic signed [31:0] a, input int s);
    return sat32(wide(c) + rsh(wide(a), s));
  endfunction

  function automatic logic signed [31:0] op_sub(input logic signed [31:0] c, input logic signed [31:0] a);
    return sat32(wide(c) - wide(a));
  endfunction

  function automatic logic signed [31:0] op_mac(input logic signed [31:0] c, input logic signed [31:0] k,
                                                input logic signed [31:0] b);
    return sat32(wide(c) + rsh(wide(k) * wide(b), GAIN_SHIFT));
  endfunction

  function automatic logic signed [31:0] op_msu(input logic signed [31:0] c, input logic signed [31:0] k,
                                                input logic signed [31:0] b);
    return sat32(wide(c) + rsh(-(wide(k) * wide(b)), GAIN_SHIFT));
  endfunction

  // Sign of 0 counts as positive, and a divisor of 0 or less gives the largest magnitude
  function automatic logic signed [31:0] op_div(input logic signed [31:0] a, input logic signed [31:0] divisor);
    logic signed [127:0] magnitude;
    logic signed [127:0] quotient;
    magnitude = (a < 0) ? -wide(a) : wide(a);
    if (divisor <= 0) begin
      quotient = 128'sd2147483647;
    end else begin
      quotient = (magnitude <<< GAIN_SHIFT) / wide(divisor);
      if (quotient > 128'sd2147483647) begin
        quotient = 128'sd2147483647;
      end
    end
    return (a < 0) ? -quotient[31:0] : quotient[31:0];
  endfunction

  // Carrier table value for a sector
  function automatic void carrier_table(input logic [4:0] sector, output int c, output int s);
    int base_c[8] = '{7, 7, 6, 5, 4, 3, 2, 1};
    int base_s[8] = '{1, 2, 3, 4, 5, 6, 7, 7};
    int k;
    k = sector[2:0];
    case (sector[4:3])
      2'd0: begin c = base_c[k]; s = base_s[k]; end
      2'd1: begin c = -base_s[k]; s = base_c[k]; end
      2'd2: begin c = -base_c[k]; s = -base_s[k]; end
      default: begin c = base_s[k]; s = -base_c[k]; end
    endcase
  endfunction

  // Sign-extend a 4-bit sample component
  function automatic int nibble(input logic [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  function automatic longint sign24(input logic [23:0] value);
    return value[23] ? longint'(value) - 64'sd16777216 : longint'(value);
  endfunction

  // Vectoring CORDIC on a lag sum
  function automatic void cordic(input logic [23:0] i_sum, input logic [23:0] q_sum,
                                 output logic [11:0] phase, output logic [24:0] magnitude, output bit overflow);
    int angles[14] = '{16384, 9672, 5110, 2594, 1302, 652, 326, 163, 81, 41, 20, 10, 5, 3};
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    logic [15:0] z;
    logic [15:0] rounded;
    x = sign24(i_sum);
    y = sign24(q_sum);
    if (x < 0) begin
      x = -x;
      y = -y;
    end
    z = 16'h0000;
    overflow = 1'b0;
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + 16'(angles[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - 16'(angles[i]);
      end
      x = x_next;
      y = y_next;
      if (x >= 64'sd33554432 || x < -64'sd33554432 || y >= 64'sd33554432 || y < -64'sd33554432) begin
        overflow = 1'b1;
      end
    end
    rounded = z + 16'd8;
    phase = rounded[15:4];
    magnitude = x[24:0];
  endfunction

  // One observable record
  class pat_record;
    int unsigned     serial;
    logic [8:0]      epoch;
    longint unsigned closed_at;
    logic [63:0]     words[$];

    function new();
      serial = 0;
      epoch = '0;
      closed_at = 0;
    endfunction
  endclass

  // Header of the latest record, for the observation registers
  typedef logic [63:0] pat_header_t[RECORD_HEADER_WORDS];

  class pat_channel_model;
    int          id;
    int          lags;
    int          ring_depth;

    // Registers
    bit          enable;
    logic [2:0]  lag_spacing_m1;
    logic [16:0] epoch_limit;
    logic [31:0] recip;
    logic [31:0] mag_threshold;
    logic [11:0] slip_threshold;
    logic [8:0]  model_wr_idx;
    logic [15:0] offset_next;
    logic [15:0] offset_active;
    logic [31:0] kf_q0;
    logic [31:0] kf_q1;
    logic [31:0] kf_q2;
    logic [31:0] kf_r;
    logic [5:0]  status;

    // SRAM contents, kept across reset
    logic [31:0] delay_model[256];
    logic [63:0] phase_model[256];
    logic [47:0] waveform[256];

    // Replica lines
    longint unsigned sample_count;
    bit          chip_line[64];
    bit          lag_line[256];

    // Epoch control
    bit          tracking;
    logic [8:0]  epoch_index;
    int unsigned epoch_count;
    int unsigned closed_in_session;
    int          spacing;
    longint unsigned epoch_first_sample;

    // NCOs
    logic [31:0] carr_phase;
    logic [31:0] carr_freq;
    logic [31:0] code_delay;
    logic [31:0] code_rate;

    // Steering preparation for the next epoch
    bit          prepared;
    bit          prepared_missing;
    logic [31:0] prep_d0;
    logic [31:0] prep_d1;
    logic [31:0] prep_phase0;
    logic [31:0] prep_freq;
    logic [31:0] prep_rate;
    bit          flag_underrun;
    bit          flag_window;

    // Correlator
    longint      sum_i[MAX_LAGS];
    longint      sum_q[MAX_LAGS];

    // Unwrap
    logic [11:0] unwrap_previous;
    bit          unwrap_previous_valid;
    logic [23:0] unwrap_phase;

    // Kalman state and covariance
    logic signed [31:0] x0, x1, x2;
    logic signed [31:0] p00, p01, p02, p11, p12, p22;

    // Outputs
    pat_record   records[$];
    int unsigned records_made;
    pat_header_t last_header;
    bit          have_result;
    int unsigned model_errors;
    string       first_model_error;
    int unsigned underruns;
    int unsigned window_errors;
    int unsigned missing_strobes;
    int unsigned slips;
    int unsigned slips_backward;
    int unsigned slips_through_zero;
    int          last_difference;
    bit          last_difference_valid;
    int unsigned weak_epochs;

    function new(input int channel_id, input int lag_count);
      id = channel_id;
      lags = lag_count;
      ring_depth = 256 / lag_count;
      for (int k = 0; k < 256; k++) begin
        delay_model[k] = '0;
        phase_model[k] = '0;
        waveform[k] = '0;
      end
      records_made = 0;
      model_errors = 0;
      first_model_error = "";
      underruns = 0;
      window_errors = 0;
      missing_strobes = 0;
      slips = 0;
      slips_backward = 0;
      slips_through_zero = 0;
      last_difference = 0;
      last_difference_valid = 1'b0;
      weak_epochs = 0;
      reset();
    endfunction

    function automatic void model_error(input string text);
      model_errors++;
      if (first_model_error == "") begin
        first_model_error = text;
      end
    endfunction

    // Core reset: registers to reset values, SRAM contents kept
    function automatic void reset();
      enable = 1'b0;
      lag_spacing_m1 = '0;
      epoch_limit = 17'h10000;
      recip = '0;
      mag_threshold = '0;
      slip_threshold = 12'h400;
      model_wr_idx = '0;
      offset_next = '0;
      offset_active = '0;
      kf_q0 = '0;
      kf_q1 = '0;
      kf_q2 = '0;
      kf_r = '0;
      status = '0;
      sample_count = 0;
      foreach (chip_line[k]) begin
        chip_line[k] = 1'b0;
      end
      foreach (lag_line[k]) begin
        lag_line[k] = 1'b0;
      end
      tracking = 1'b0;
      epoch_index = '0;
      epoch_count = 0;
      closed_in_session = 0;
      spacing = 1;
      epoch_first_sample = 0;
      carr_phase = '0;
      carr_freq = '0;
      code_delay = '0;
      code_rate = '0;
      prepared = 1'b0;
      prepared_missing = 1'b0;
      flag_underrun = 1'b0;
      flag_window = 1'b0;
      clear_sums();
      reset_unwrap();
      reset_kalman();
      records.delete();
      have_result = 1'b0;
    endfunction

    function automatic void clear_sums();
      for (int j = 0; j < MAX_LAGS; j++) begin
        sum_i[j] = 0;
        sum_q[j] = 0;
      end
    endfunction

    function automatic void reset_unwrap();
      unwrap_previous = '0;
      unwrap_previous_valid = 1'b0;
      unwrap_phase = '0;
    endfunction

    function automatic void reset_kalman();
      x0 = 0;
      x1 = 0;
      x2 = 0;
      p00 = 32'sd1073741824;
      p01 = 0;
      p02 = 0;
      p11 = 32'sd268435456;
      p12 = 0;
      p22 = 32'sd16777216;
    endfunction

    // Register write as seen by the channel
    function automatic void write_register(input logic [5:0] address, input logic [31:0] data);
      case (address)
        6'h00: begin
          if (enable && !data[0]) begin
            tracking = 1'b0;
            prepared = 1'b0;
          end
          if (!enable && data[0]) begin
            prepare(9'd0);
          end
          enable = data[0];
          lag_spacing_m1 = data[3:1];
          if (data[4]) begin
            reset_kalman();
          end
          if (data[5]) begin
            reset_unwrap();
          end
        end
        6'h01: status[4:0] = status[4:0] & ~data[4:0];
        6'h02: epoch_limit = data[16:0];
        6'h03: recip = data;
        6'h04: mag_threshold = {7'h0, data[24:0]};
        6'h05: slip_threshold = data[11:0];
        6'h06: model_wr_idx = data[8:0];
        6'h08: offset_next = data[15:0];
        6'h0C: kf_q0 = data;
        6'h0D: kf_q1 = data;
        6'h0E: kf_q2 = data;
        6'h0F: kf_r = data;
        default: ;
      endcase
    endfunction

    // Software write of an SRAM entry
    function automatic void write_memory(input int memory, input logic [7:0] entry, input logic [63:0] data);
      case (memory)
        0: delay_model[entry] = data[31:0];
        1: phase_model[entry] = data;
        2: waveform[entry] = data[47:0];
        default: ;
      endcase
    endfunction

    // MBIST leaves every array undefined
    function automatic void forget_memories();
      for (int k = 0; k < 256; k++) begin
        delay_model[k] = 'x;
        phase_model[k] = 'x;
        waveform[k] = 'x;
      end
    endfunction

    function automatic logic [16:0] limit_samples();
      return (epoch_limit == 0) ? 17'd1 : ((epoch_limit > 17'h10000) ? 17'h10000 : epoch_limit);
    endfunction

    // Steering: prepare epoch next_epoch while the epoch before it runs
    function automatic void prepare(input logic [8:0] next_epoch);
      logic [8:0] ahead;
      logic [8:0] distance;
      logic signed [31:0] delay_difference;
      logic signed [47:0] phase_difference;
      logic signed [127:0] product;
      logic signed [127:0] rounded;
      logic [7:0] entry0;
      logic [7:0] entry1;
      ahead = next_epoch + 9'd1;
      distance = model_wr_idx - ahead;
      prepared = 1'b1;
      prepared_missing = (distance == 0) || (distance > 9'd256);
      if (prepared_missing) begin
        return;
      end
      entry0 = next_epoch[7:0];
      entry1 = ahead[7:0];
      if ($isunknown(delay_model[entry0]) || $isunknown(delay_model[entry1]) ||
          $isunknown(phase_model[entry0]) || $isunknown(phase_model[entry1])) begin
        model_error($sformatf("channel %0d steers epoch %0d from undefined model entries", id, next_epoch));
      end
      prep_d0 = delay_model[entry0];
      prep_d1 = delay_model[entry1];
      delay_difference = prep_d1 - prep_d0;
      phase_difference = phase_model[entry1][47:0] - phase_model[entry0][47:0];
      product = wide(delay_difference) * $signed({96'd0, recip});
      rounded = rsh(product, 32);
      prep_rate = rounded[31:0];
      product = $signed({{80{phase_difference[47]}}, phase_difference}) * $signed({96'd0, recip});
      rounded = rsh(product, 42);
      prep_freq = rounded[31:0];
      prep_phase0 = phase_model[entry0][31:0];
    endfunction

    // Load the NCOs at the start of epoch e, with the coarse offset of that epoch
    function automatic void load_settings(input logic [15:0] offset);
      logic [31:0] local0;
      logic [31:0] local1;
      flag_underrun = 1'b0;
      flag_window = 1'b0;
      if (!prepared) begin
        return;
      end
      if (prepared_missing) begin
        flag_underrun = 1'b1;
        return;
      end
      local0 = prep_d0 - {offset, 16'h0000};
      local1 = prep_d1 - {offset, 16'h0000};
      carr_phase = prep_phase0;
      carr_freq = prep_freq;
      code_delay = {local0[21:0], 10'h000};
      code_rate = prep_rate;
      flag_window = (local0 >= 32'h0040_0000) || (local1 >= 32'h0040_0000);
    endfunction

    // Close the current epoch and build its record
    function automatic void close_epoch(input bit by_limit);
      int unsigned samples;
      int unsigned slot;
      logic [23:0] lag_i[MAX_LAGS];
      logic [23:0] lag_q[MAX_LAGS];
      longint magnitude;
      longint best;
      int peak;
      logic [11:0] phase;
      logic [24:0] cordic_magnitude;
      bit overflow;
      bit weak_epoch;
      bit slip;
      logic [11:0] difference;
      int signed_difference;
      int absolute;
      logic signed [31:0] measurement;
      logic signed [31:0] innovation;
      logic signed [31:0] variance;
      logic signed [31:0] gain;
      logic signed [31:0] q0;
      logic signed [31:0] q1;
      logic signed [31:0] q2;
      logic signed [31:0] r;
      logic [31:0] peak_field;
      pat_record record;

      samples = int'(sample_count - epoch_first_sample);
      slot = closed_in_session % ring_depth;

      // Dump and waveform ring
      best = -1;
      peak = 0;
      for (int j = 0; j < lags; j++) begin
        lag_i[j] = sum_i[j][23:0];
        lag_q[j] = sum_q[j][23:0];
        if (sum_i[j] >= 64'sd8388608 || sum_i[j] < -64'sd8388608 ||
            sum_q[j] >= 64'sd8388608 || sum_q[j] < -64'sd8388608) begin
          model_error($sformatf("channel %0d epoch %0d lag %0d sum outside 24 bits", id, epoch_index, j));
        end
        waveform[slot * lags + j] = {lag_i[j], lag_q[j]};
        magnitude = (sum_i[j] < 0 ? -sum_i[j] : sum_i[j]) + (sum_q[j] < 0 ? -sum_q[j] : sum_q[j]);
        if (magnitude > best) begin
          best = magnitude;
          peak = j;
        end
      end

      // Phase extraction
      cordic(lag_i[peak], lag_q[peak], phase, cordic_magnitude, overflow);
      if (overflow) begin
        model_error($sformatf("channel %0d epoch %0d CORDIC leaves 26 bits", id, epoch_index));
      end

      // Unwrap
      weak_epoch = cordic_magnitude < mag_threshold[24:0];
      slip = 1'b0;
      last_difference_valid = 1'b0;
      if (!weak_epoch) begin
        if (!unwrap_previous_valid) begin
          unwrap_phase = {{12{phase[11]}}, phase};
          unwrap_previous = phase;
          unwrap_previous_valid = 1'b1;
        end else begin
          difference = phase - unwrap_previous;
          signed_difference = difference[11] ? int'(difference) - 4096 : int'(difference);
          absolute = signed_difference < 0 ? -signed_difference : signed_difference;
          slip = absolute > int'(slip_threshold);
          last_difference = signed_difference;
          last_difference_valid = 1'b1;
          if (slip && signed_difference < 0) begin
            slips_backward++;
            if (phase >= unwrap_previous) begin
              slips_through_zero++;
            end
          end
          unwrap_phase = unwrap_phase + {{12{difference[11]}}, difference};
          unwrap_previous = phase;
        end
      end

      // Kalman prediction
      q0 = {1'b0, kf_q0[30:0]};
      q1 = {1'b0, kf_q1[30:0]};
      q2 = {1'b0, kf_q2[30:0]};
      r = {1'b0, kf_r[30:0]};
      x0 = op_add(x0, x1, 4);
      x0 = op_add(x0, x2, 9);
      x1 = op_add(x1, x2, 4);
      p00 = op_add(p00, p01, 3);
      p00 = op_add(p00, p02, 8);
      p00 = op_add(p00, p11, 8);
      p00 = op_add(p00, p12, 12);
      p00 = op_add(p00, p22, 18);
      p01 = op_add(p01, p02, 4);
      p01 = op_add(p01, p11, 4);
      p01 = op_add(p01, p12, 8);
      p01 = op_add(p01, p12, 9);
      p01 = op_add(p01, p22, 13);
      p02 = op_add(p02, p12, 4);
      p02 = op_add(p02, p22, 9);
      p11 = op_add(p11, p12, 3);
      p11 = op_add(p11, p22, 8);
      p12 = op_add(p12, p22, 4);
      p00 = op_add(p00, q0, 0);
      p11 = op_add(p11, q1, 0);
      p22 = op_add(p22, q2, 0);

      // Kalman measurement update
      innovation = 0;
      if (!weak_epoch) begin
        measurement = {{8{unwrap_phase[23]}}, unwrap_phase} <<< 8;
        innovation = op_sub(measurement, x0);
        variance = op_add(p00, r, 0);
        gain = op_div(p02, variance);
        x2 = op_mac(x2, gain, innovation);
        p22 = op_msu(p22, gain, p02);
        gain = op_div(p01, variance);
        x1 = op_mac(x1, gain, innovation);
        p12 = op_msu(p12, gain, p02);
        p11 = op_msu(p11, gain, p01);
        gain = op_div(p00, variance);
        x0 = op_mac(x0, gain, innovation);
        p02 = op_msu(p02, gain, p02);
        p01 = op_msu(p01, gain, p01);
        p00 = op_msu(p00, gain, p00);
      end

      // Status events of the closed epoch
      if (by_limit) begin
        status[1] = 1'b1;
        missing_strobes++;
      end
      if (slip) begin
        status[2] = 1'b1;
        slips++;
      end
      status[5] = weak_epoch;
      if (weak_epoch) begin
        weak_epochs++;
      end

      // Record, with the loss fields left to the scoreboard
      peak_field = {7'd0, cordic_magnitude};
      record = new();
      record.serial = records_made;
      record.epoch = epoch_index;
      record.closed_at = sample_count;
      record.words.push_back({2'b00, 1'b0, flag_window, flag_underrun, by_limit, slip, weak_epoch, 16'h0000, 14'h0000,
                              epoch_index, samples[16:0]});
      record.words.push_back({8'(peak), peak_field, 12'h000, phase});
      record.words.push_back({8'h00, unwrap_phase, carr_phase});
      record.words.push_back({x0, x1});
      record.words.push_back({x2, innovation});
      for (int j = 0; j < lags; j++) begin
        record.words.push_back({8'(j), epoch_index[7:0], lag_i[j], lag_q[j]});
      end
      records.push_back(record);
      records_made++;
      for (int k = 0; k < RECORD_HEADER_WORDS; k++) begin
        last_header[k] = record.words[k];
      end
      have_result = 1'b1;
      closed_in_session++;
    endfunction

    // One accepted sample at the channel ports
    function automatic void sample(input logic [7:0] data, input bit strobe, input bit chip, input bit code_load);
      bit active;
      bit start;
      bit by_limit;
      bit session;
      logic [15:0] epoch_offset;
      int tap;
      int c;
      int s;
      int i_value;
      int q_value;
      int wiped_i;
      int wiped_q;
      bit lag_chip;
      bit r0;
      logic [4:0] sector;

      // Epoch decision
      start = 1'b0;
      by_limit = 1'b0;
      session = 1'b0;
      if (!enable) begin
        tracking = 1'b0;
      end else if (!tracking) begin
        if (strobe) begin
          tracking = 1'b1;
          start = 1'b1;
          session = 1'b1;
        end
      end else if (strobe || (sample_count - epoch_first_sample) >= longint'(limit_samples())) begin
        start = 1'b1;
        by_limit = !strobe;
      end
      active = tracking;

      // Coarse offset of the epoch that this strobe opens
      epoch_offset = offset_active;
      if (strobe && code_load) begin
        epoch_offset = offset_next;
        offset_active = offset_next;
      end

      if (start) begin
        if (!session) begin
          close_epoch(by_limit);
          epoch_index = epoch_index + 9'd1;
        end else begin
          epoch_index = '0;
          closed_in_session = 0;
          reset_unwrap();
          reset_kalman();
        end
        epoch_first_sample = sample_count;
        epoch_count++;
        load_settings(epoch_offset);
        if (flag_underrun) begin
          status[0] = 1'b1;
          underruns++;
        end
        if (flag_window) begin
          status[3] = 1'b1;
          window_errors++;
        end
        prepare(epoch_index + 9'd1);
        spacing = int'(lag_spacing_m1) + 1;
        clear_sums();
      end

      // Carrier sector and tap of lag 0
      if (active) begin
        sector = carr_phase[31:27];
        tap = int'(code_delay[31:26]);
        carr_phase = carr_phase + carr_freq;
        code_delay = code_delay + code_rate;
      end else begin
        sector = '0;
        tap = 0;
      end

      // Delay line and lag line
      chip_line[sample_count % 64] = chip;
      r0 = chip_line[(sample_count - longint'(tap)) % 64];
      lag_line[sample_count % 256] = r0;

      // Wipe-off and accumulate
      if (active) begin
        carrier_table(sector, c, s);
        i_value = nibble(data[7:4]);
        q_value = nibble(data[3:0]);
        wiped_i = i_value * c + q_value * s;
        wiped_q = q_value * c - i_value * s;
        for (int j = 0; j < lags; j++) begin
          lag_chip = lag_line[(sample_count - longint'(j * spacing)) % 256];
          if (lag_chip) begin
            sum_i[j] -= wiped_i;
            sum_q[j] -= wiped_q;
          end else begin
            sum_i[j] += wiped_i;
            sum_q[j] += wiped_q;
          end
        end
      end
      sample_count++;
    endfunction

    // Expected value of a register read, with a mask of the bits that timing leaves open
    function automatic logic [31:0] read_register(input logic [5:0] address);
      case (address)
        6'h00: return {28'h0, lag_spacing_m1, enable};
        6'h01: return {26'h0, status};
        6'h02: return {15'h0, epoch_limit};
        6'h03: return recip;
        6'h04: return mag_threshold;
        6'h05: return {20'h0, slip_threshold};
        6'h06: return {23'h0, model_wr_idx};
        6'h07: return {23'h0, tracking ? epoch_index : 9'h000};
        6'h08: return {16'h0, offset_next};
        6'h09: return {16'h0, offset_active};
        6'h0C: return kf_q0;
        6'h0D: return kf_q1;
        6'h0E: return kf_q2;
        6'h0F: return kf_r;
        6'h14: return have_result ? {11'h0, last_header[1][60:56], 4'h0, last_header[1][11:0]} : 32'h0;
        6'h15: return have_result ? last_header[1][55:24] : 32'h0;
        6'h16: return have_result ? {8'h0, last_header[2][55:32]} : 32'h0;
        6'h17: return have_result ? last_header[2][31:0] : 32'h0;
        6'h18: return have_result ? last_header[3][63:32] : 32'h0;
        6'h19: return have_result ? last_header[3][31:0] : 32'h0;
        6'h1A: return have_result ? last_header[4][63:32] : 32'h0;
        6'h1B: return have_result ? last_header[4][31:0] : 32'h0;
        6'h1C: return have_result ? {6'h0, last_header[0][25:17], last_header[0][16:0]} : 32'h0;
        default: return 32'h0;
      endcase
    endfunction
  endclass

endpackage
