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

  // Kalman state and covariance
  typedef struct {
    logic signed [31:0] x0;
    logic signed [31:0] x1;
    logic signed [31:0] x2;
    logic signed [31:0] p00;
    logic signed [31:0] p01;
    logic signed [31:0] p02;
    logic signed [31:0] p11;
    logic signed [31:0] p12;
    logic signed [31:0] p22;
  } pat_filter_t;

  function automatic pat_filter_t filter_initial();
    pat_filter_t state;
    state.x0 = 0;
    state.x1 = 0;
    state.x2 = 0;
    state.p00 = 32'sd1073741824;
    state.p01 = 0;
    state.p02 = 0;
    state.p11 = 32'sd268435456;
    state.p12 = 0;
    state.p22 = 32'sd16777216;
    return state;
  endfunction

  // Noise parameters of one run, bits [30:0] of KF_Q0 to KF_R
  typedef struct {
    logic signed [31:0] q0;
    logic signed [31:0] q1;
    logic signed [31:0] q2;
    logic signed [31:0] r;
  } pat_noise_t;

  // One run of the filter on an unwrapped phase; a weak epoch gets the prediction only
  function automatic logic signed [31:0] filter_run(inout pat_filter_t state, input bit weak_epoch,
                                                    input logic [23:0] phase, input pat_noise_t noise);
    logic signed [31:0] measurement;
    logic signed [31:0] innovation;
    logic signed [31:0] variance;
    logic signed [31:0] gain;

    // Prediction
    state.x0 = op_add(state.x0, state.x1, 4);
    state.x0 = op_add(state.x0, state.x2, 9);
    state.x1 = op_add(state.x1, state.x2, 4);
    state.p00 = op_add(state.p00, state.p01, 3);
    state.p00 = op_add(state.p00, state.p02, 8);
    state.p00 = op_add(state.p00, state.p11, 8);
    state.p00 = op_add(state.p00, state.p12, 12);
    state.p00 = op_add(state.p00, state.p22, 18);
    state.p01 = op_add(state.p01, state.p02, 4);
    state.p01 = op_add(state.p01, state.p11, 4);
    state.p01 = op_add(state.p01, state.p12, 8);
    state.p01 = op_add(state.p01, state.p12, 9);
    state.p01 = op_add(state.p01, state.p22, 13);
    state.p02 = op_add(state.p02, state.p12, 4);
    state.p02 = op_add(state.p02, state.p22, 9);
    state.p11 = op_add(state.p11, state.p12, 3);
    state.p11 = op_add(state.p11, state.p22, 8);
    state.p12 = op_add(state.p12, state.p22, 4);
    state.p00 = op_add(state.p00, noise.q0, 0);
    state.p11 = op_add(state.p11, noise.q1, 0);
    state.p22 = op_add(state.p22, noise.q2, 0);
    if (weak_epoch) begin
      return 0;
    end

    // Measurement update
    measurement = {{8{phase[23]}}, phase} <<< 8;
    innovation = op_sub(measurement, state.x0);
    variance = op_add(state.p00, noise.r, 0);
    gain = op_div(state.p02, variance);
    state.x2 = op_mac(state.x2, gain, innovation);
    state.p22 = op_msu(state.p22, gain, state.p02);
    gain = op_div(state.p01, variance);
    state.x1 = op_mac(state.x1, gain, innovation);
    state.p12 = op_msu(state.p12, gain, state.p02);
    state.p11 = op_msu(state.p11, gain, state.p01);
    gain = op_div(state.p00, variance);
    state.x0 = op_mac(state.x0, gain, innovation);
    state.p02 = op_msu(state.p02, gain, state.p02);
    state.p01 = op_msu(state.p01, gain, state.p01);
    state.p00 = op_msu(state.p00, gain, state.p00);
    return innovation;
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

  // Channel timing in core_clk cycles, counted from the cycle in which a sample or a register write
  // is on the channel's ports. A sample opens its epoch 2 cycles later, and a write holds, or pulses,
  // 2 cycles later. So CTRL.enable acts on the samples of the following cycles, and an epoch takes
  // the lag spacing written up to the cycle after its opening sample.
  localparam int START_CYCLES = 2;
  localparam int WRITE_CYCLES = 2;
  localparam int STEER_CYCLES = 72;

  // From the closing sample to unwrap_valid (plus LAGS), and from there to kf_valid
  localparam int UNWRAP_CYCLES = 55;
  localparam int FILTER_CYCLES = 492;
  localparam int WEAK_FILTER_CYCLES = 176;

  // Without cycle times, a reset this many samples after a close is known to miss the close's run
  localparam int UNTIMED_RUN_SAMPLES = UNWRAP_CYCLES + MAX_LAGS + FILTER_CYCLES + 64;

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
    longint      opened_at;
    int          opening_i;
    int          opening_q;

    // Timed CTRL write, held back until the sample of its cycle has been taken
    bit          control_waiting;
    logic [31:0] control_data;
    longint      control_cycle;

    // NCOs
    logic [31:0] carr_phase;
    logic [31:0] carr_freq;
    logic [31:0] code_delay;
    logic [31:0] code_rate;

    // Steering preparation for the next epoch
    bit          prepared;
    bit          prepared_missing;
    bit          ring_dry;
    bit          test_pending;
    logic [8:0]  test_epoch;
    longint      prepare_start;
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

    // Kalman filter
    pat_filter_t filter;

    // Filter run of the epoch closed last, open until its record is captured
    bit          run_open;
    pat_record   run_record;
    longint      run_close;
    longint      run_unwrap_cycle;
    longint      run_valid_cycle;
    bit          run_weak;
    logic [23:0] run_phase;
    pat_noise_t  run_noise;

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
      opened_at = -1;
      control_waiting = 1'b0;
      carr_phase = '0;
      carr_freq = '0;
      code_delay = '0;
      code_rate = '0;
      prepared = 1'b0;
      prepared_missing = 1'b0;
      ring_dry = 1'b0;
      test_pending = 1'b0;
      prepare_start = 0;
      flag_underrun = 1'b0;
      flag_window = 1'b0;
      clear_sums();
      reset_unwrap();
      filter = filter_initial();
      run_open = 1'b0;
      run_record = null;
      records.delete();
      have_result = 1'b0;
    endfunction

    function automatic void clear_sums();
      for (int j = 0; j < MAX_LAGS; j++) begin
        sum_i[j] = 0;
        sum_q[j] = 0;
      end
    endfunction

    // Add a wiped sample to every lag, at the current spacing
    function automatic void accumulate(input longint unsigned index, input int wiped_i, input int wiped_q);
      for (int j = 0; j < lags; j++) begin
        if (lag_line[(index - longint'(j * spacing)) % 256]) begin
          sum_i[j] -= wiped_i;
          sum_q[j] -= wiped_q;
        end else begin
          sum_i[j] += wiped_i;
          sum_q[j] += wiped_q;
        end
      end
    endfunction

    function automatic void reset_unwrap();
      unwrap_previous = '0;
      unwrap_previous_valid = 1'b0;
      unwrap_phase = '0;
    endfunction

    // Make the underrun test once no later write can count before it. The test is made in cycle 1
    // of the preparation with MODEL_WR_IDX as it stands in that cycle.
    function automatic void settle(input longint cycle);
      if (test_pending && cycle + WRITE_CYCLES > prepare_start + 1) begin
        test_pending = 1'b0;
        prepare(test_epoch);
      end
    endfunction

    // CTRL write, on the ports in cycle cycle or untimed
    function automatic void write_control(input logic [31:0] data, input longint cycle);
      longint pulse;
      pulse = (cycle < 0) ? -1 : cycle + WRITE_CYCLES;
      if (!data[0]) begin
        tracking = 1'b0;
        prepared = 1'b0;
        test_pending = 1'b0;
        ring_dry = 1'b0;
      end
      if (!enable && data[0]) begin
        start_preparation(9'd0, pulse);
      end
      enable = data[0];
      lag_spacing_m1 = data[3:1];
      if (data[4]) begin
        filter_restart(pulse, 1'b0);
      end
      if (data[5]) begin
        unwrap_restart(pulse);
      end
    endfunction

    // Apply a held CTRL write once a call of a later cycle comes
    function automatic void release_control(input longint cycle);
      if (control_waiting && (cycle < 0 || cycle > control_cycle)) begin
        control_waiting = 1'b0;
        write_control(control_data, control_cycle);
      end
    endfunction

    // Register write on the channel's ports in cycle cycle, or untimed when no cycle is given. Timed
    // calls must come in cycle order, with the writes of a cycle before its sample. A timed CTRL
    // write sets S at once and is held for the rest until that sample has been taken.
    function automatic void write_register(input logic [5:0] address, input logic [31:0] data, input longint cycle = -1);
      release_control(cycle);
      if (cycle >= 0) begin
        settle(cycle);
      end
      case (address)
        6'h00: begin
          if (cycle >= 0) begin
            // Give S also to an epoch opened in the cycle before, which holds only that sample so far
            if (opened_at >= 0 && opened_at == cycle - 1 && int'(data[3:1]) + 1 != spacing) begin
              spacing = int'(data[3:1]) + 1;
              clear_sums();
              accumulate(epoch_first_sample, opening_i, opening_q);
            end
            lag_spacing_m1 = data[3:1];
            control_waiting = 1'b1;
            control_data = data;
            control_cycle = cycle;
          end else begin
            write_control(data, -1);
          end
        end
        6'h01: status[4:0] = status[4:0] & ~data[4:0];
        6'h02: epoch_limit = data[16:0];
        6'h03: recip = data;
        6'h04: mag_threshold = {7'h0, data[24:0]};
        6'h05: slip_threshold = data[11:0];
        6'h06: begin
          model_wr_idx = data[8:0];
          ring_dry = 1'b0;
        end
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

    // Start preparing next_epoch in cycle start, or at once without cycle times
    function automatic void start_preparation(input logic [8:0] next_epoch, input longint start);
      prepared = 1'b1;
      prepared_missing = 1'b0;
      prepare_start = start;
      if (start < 0) begin
        prepare(next_epoch);
        return;
      end
      test_pending = 1'b1;
      test_epoch = next_epoch;
    endfunction

    // Steering: underrun test and settings for epoch next_epoch while the epoch before it runs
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

      // Once an entry counts as missing the ring stays dry, because the index cannot tell a writer
      // 256 or more entries behind from one that is ahead
      prepared_missing = ring_dry || (distance == 0) || (distance > 9'd256);
      ring_dry = prepared_missing;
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

    // Load the NCOs at an epoch start in cycle start, with the coarse offset of that epoch
    function automatic void load_settings(input logic [15:0] offset, input longint start);
      logic [31:0] local0;
      logic [31:0] local1;
      flag_underrun = 1'b0;
      flag_window = 1'b0;
      if (!prepared) begin
        return;
      end

      // A preparation that is not finished counts as an underrun and leaves the NCOs running
      if (test_pending || (start >= 0 && start - prepare_start < STEER_CYCLES)) begin
        test_pending = 1'b0;
        flag_underrun = 1'b1;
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

    // Show the latest record in the observation registers
    function automatic void show_header(input pat_record record);
      for (int k = 0; k < RECORD_HEADER_WORDS; k++) begin
        last_header[k] = record.words[k];
      end
    endfunction

    function automatic void set_filter_words(input pat_record record, input logic signed [31:0] innovation);
      record.words[3] = {filter.x0, filter.x1};
      record.words[4] = {filter.x2, innovation};
      if (record.serial + 1 == records_made) begin
        show_header(record);
      end
    endfunction

    // Decide whether a reset acting in cycle pulse meets the open filter run. Without cycle times
    // only a reset well after the close can be decided.
    function automatic bit run_met(input longint pulse, input string cause);
      if (!run_open) begin
        return 1'b0;
      end
      if (pulse < 0) begin
        if (sample_count - run_close < UNTIMED_RUN_SAMPLES) begin
          model_error($sformatf("channel %0d: %s %0d samples after epoch %0d closed may meet its filter run, which needs cycle times",
                                id, cause, sample_count - run_close, run_record.epoch));
        end
        run_open = 1'b0;
        return 1'b0;
      end
      if (pulse >= run_valid_cycle) begin
        run_open = 1'b0;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // CTRL.kf_reset or a session start, acting in cycle pulse. A reset from the cycle of unwrap_valid
    // to the one before kf_valid ends the run, and the epoch's record takes the initial words. One
    // before unwrap_valid lets the run start afresh from the initial state.
    function automatic void filter_restart(input longint pulse, input bit session);
      logic signed [31:0] innovation;
      string cause;
      cause = session ? "session start" : "kf_reset";
      if (!run_met(pulse, cause)) begin
        filter = filter_initial();
        if (session) begin
          reset_unwrap();
        end
        return;
      end

      // Restart the run from the initial state
      if (pulse < run_unwrap_cycle) begin
        if (session) begin
          model_error($sformatf("channel %0d: session start in cycle %0d clears the unwrap before epoch %0d is unwrapped, which is not modelled",
                                id, pulse, run_record.epoch));
          reset_unwrap();
        end
        filter = filter_initial();
        innovation = filter_run(filter, run_weak, run_phase, run_noise);
        set_filter_words(run_record, innovation);
        return;
      end

      // End the run with the initial words; the record takes the unwrapped phase after the clear
      filter = filter_initial();
      set_filter_words(run_record, 0);
      if (session) begin
        reset_unwrap();
        run_record.words[2][55:32] = '0;
        if (run_record.serial + 1 == records_made) begin
          show_header(run_record);
        end
      end
      run_open = 1'b0;
    endfunction

    // CTRL.unwrap_reset, acting in cycle pulse
    function automatic void unwrap_restart(input longint pulse);
      if (run_met(pulse, "unwrap_reset")) begin
        model_error($sformatf("channel %0d: unwrap_reset in cycle %0d during the processing of epoch %0d is not modelled",
                              id, pulse, run_record.epoch));
      end
      reset_unwrap();
    endfunction

    // Close the current epoch, closed by the sample on the ports in cycle cycle, and build its record
    function automatic void close_epoch(input bit by_limit, input longint cycle);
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
      logic signed [31:0] innovation;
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

      // Kalman filter
      run_weak = weak_epoch;
      run_phase = unwrap_phase;
      run_noise.q0 = {1'b0, kf_q0[30:0]};
      run_noise.q1 = {1'b0, kf_q1[30:0]};
      run_noise.q2 = {1'b0, kf_q2[30:0]};
      run_noise.r = {1'b0, kf_r[30:0]};
      innovation = filter_run(filter, weak_epoch, unwrap_phase, run_noise);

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
      record.words.push_back({filter.x0, filter.x1});
      record.words.push_back({filter.x2, innovation});
      for (int j = 0; j < lags; j++) begin
        record.words.push_back({8'(j), epoch_index[7:0], lag_i[j], lag_q[j]});
      end
      records.push_back(record);
      records_made++;
      show_header(record);
      have_result = 1'b1;
      closed_in_session++;

      // Keep the run open for resets until its record is captured
      run_open = 1'b1;
      run_record = record;
      if (cycle < 0) begin
        run_close = longint'(sample_count);
      end else begin
        run_close = cycle;
        run_unwrap_cycle = cycle + UNWRAP_CYCLES + lags;
        run_valid_cycle = run_unwrap_cycle + (weak_epoch ? WEAK_FILTER_CYCLES : FILTER_CYCLES);
      end
    endfunction

    // One accepted sample on the channel's ports in cycle cycle, or untimed when no cycle is given
    function automatic void sample(input logic [7:0] data, input bit strobe, input bit chip, input bit code_load,
                                   input longint cycle = -1);
      bit active;
      bit start;
      bit by_limit;
      bit session;
      logic [15:0] epoch_offset;
      longint start_cycle;
      int tap;
      int c;
      int s;
      int i_value;
      int q_value;
      int wiped_i;
      int wiped_q;
      bit r0;
      logic [4:0] sector;

      release_control(cycle);
      if (cycle >= 0) begin
        settle(cycle);
      end
      start_cycle = (cycle < 0) ? -1 : cycle + START_CYCLES;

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
          close_epoch(by_limit, cycle);
          epoch_index = epoch_index + 9'd1;
        end else begin
          epoch_index = '0;
          closed_in_session = 0;
          filter_restart(start_cycle, 1'b1);
        end
        epoch_first_sample = sample_count;
        epoch_count++;
        load_settings(epoch_offset, start_cycle);
        if (flag_underrun) begin
          status[0] = 1'b1;
          underruns++;
        end
        if (flag_window) begin
          status[3] = 1'b1;
          window_errors++;
        end
        start_preparation(epoch_index + 9'd1, start_cycle);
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
        accumulate(sample_count, wiped_i, wiped_q);
        if (start) begin
          opened_at = cycle;
          opening_i = wiped_i;
          opening_q = wiped_q;
        end
      end
      sample_count++;

      // Apply the CTRL write of this cycle
      if (cycle >= 0) begin
        release_control(cycle + 1);
      end
    endfunction

    // Expected value of a register read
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
