// Channel bench runs

  // A pending record is replaced three times without a grant, then granted
  task automatic test_record_replace();
    pat_received record;
    int unsigned seen;
    watchdog_cycles = 64'd40_000;
    prepare(2100);
    write_entries(0, 16, LOCAL_DELAY);
    reg_write_word(CH_MODEL_WR_IDX, 32'd16);
    start_tracking(32'h0);
    note("tracking with 2100-sample epochs, obs_ready held low");

    // Wait for the record of epoch 0 to become pending
    while (!u_port.pending && cycle < 64'd20_000) begin
      @(negedge core_clk);
    end
    if (!u_port.pending) begin
      fail("no record became pending");
      return;
    end
    note($sformatf("record of epoch %0d pending, word 0 %016h", u_port.pending_word[25:17], u_port.pending_word));
    if (u_port.pending_word[25:17] != 9'd0 || u_port.pending_word[61] || u_port.pending_word[55:40] != 16'd0) begin
      fail($sformatf("first pending word 0 %016h, expected epoch 0 with lost 0 and count 0", u_port.pending_word));
    end

    // Let three newer records replace it, with obs_valid checked in every cycle
    seen = 0;
    while (u_port.replacements < 3 && cycle < 64'd20_000) begin
      @(negedge core_clk);
      if (u_port.replacements != seen) begin
        seen = u_port.replacements;
        note($sformatf("pending record replaced by that of epoch %0d, loss count %0d", u_port.pending_word[25:17],
                       u_port.pending_word[55:40]));
      end
    end
    if (u_port.replacements < 3) begin
      fail($sformatf("%0d replacements seen, expected 3", u_port.replacements));
      return;
    end

    // Grant in mid-epoch and take the pending record and the next one
    wait_cycles(500);
    u_port.grant = 1'b1;
    note("grant given");
    expect_record(9'd3, 200, record);
    if (record == null) begin
      return;
    end
    check_model(record, 1'b1, 16'd3);
    note($sformatf("record of epoch %0d received, lost %0d, loss count %0d", record.index(), record.lost(),
                   record.loss_count()));
    expect_record(9'd4, 3000, record);
    if (record != null) begin
      check_model(record, 1'b0, 16'd3);
      note($sformatf("record of epoch %0d received, lost %0d, loss count %0d", record.index(), record.lost(),
                     record.loss_count()));
    end
    reg_expect(CH_LOSS_COUNT, 32'hffff, 32'd3, "loss count after three drops");
    reg_expect(CH_STATUS, STATUS_RECORD_LOST, STATUS_RECORD_LOST, "STATUS.record_lost after three drops");
  endtask

  // S changes in an epoch whose successor finds its model entry missing
  task automatic test_spacing_underrun();
    pat_received record;
    int peaks[5] = '{8, 8, 8, 2, 2};
    watchdog_cycles = 64'd40_000;
    prepare(2200);
    write_entries(0, 4, LOCAL_DELAY);
    reg_write_word(CH_MODEL_WR_IDX, 32'd4);
    u_port.grant = 1'b1;
    start_tracking(32'h0);
    note("tracking with 2200-sample epochs, entries 0 to 3 written, MODEL_WR_IDX 4, S 1");

    // Write S = 4 in mid-epoch 2, so epoch 3, which has no entry 4, takes it
    wait_strobes(3);
    wait_position(1000);
    reg_write_word(CH_CTRL, CTRL_ENABLE | (32'd3 << 1));
    note("CTRL written with lag_spacing_m1 3 in epoch 2");

    for (int epoch = 0; epoch < 5; epoch++) begin
      expect_record(9'(epoch), 3000, record);
      if (record == null) begin
        return;
      end
      note($sformatf("record of epoch %0d: peak lag %0d, model_underrun %0d", record.index(), record.peak_lag(),
                     record.underrun()));
      check_peak(record, peaks[epoch], epoch >= 3);
      check_model(record, 1'b0, 16'd0);
    end

    // A session whose epoch 0 finds entry 1 missing, with S = 2 written before it starts
    wait_position(1000);
    reg_write_word(CH_CTRL, 32'd1 << 1);
    reg_write_word(CH_MODEL_WR_IDX, 32'd1);
    reg_write_word(CH_CTRL, CTRL_ENABLE | (32'd1 << 1));
    note("new session with lag_spacing_m1 1 and MODEL_WR_IDX 1");
    for (int epoch = 0; epoch < 2; epoch++) begin
      expect_record(9'(epoch), 6000, record);
      if (record == null) begin
        return;
      end
      note($sformatf("record of epoch %0d: peak lag %0d, model_underrun %0d", record.index(), record.peak_lag(),
                     record.underrun()));
      check_peak(record, 4, 1'b1);
      check_model(record, 1'b0, 16'd0);
    end
  endtask

  // The ring runs dry for good after one full pass
  task automatic test_ring_dry();
    localparam int RESUME_EPOCH = 264;
    localparam int LAST_EPOCH = 268;
    localparam int RESUME_DELAY = 14;
    pat_received record;
    logic [31:0] status;
    int unsigned records_seen;
    int unsigned flagged;
    bit flag_expected;
    int lag_expected;
    watchdog_cycles = 64'd700_000;
    prepare(2000);
    write_entries(0, 256, LOCAL_DELAY);
    reg_write_word(CH_MODEL_WR_IDX, 32'd4);
    u_port.grant = 1'b1;
    start_tracking(32'h0);
    note("all 256 entries written, MODEL_WR_IDX 4, tracking with 2000-sample epochs");

    records_seen = 0;
    flagged = 0;
    for (int epoch = 0; epoch <= LAST_EPOCH + 1; epoch++) begin
      wait_strobes(epoch + 1);

      // Read STATUS.model_underrun of this epoch and clear it
      if (epoch <= LAST_EPOCH) begin
        flag_expected = (epoch >= 3) && (epoch <= RESUME_EPOCH + 1);
        wait_position(300);
        reg_read_word(CH_STATUS, status);
        if (status[0] != flag_expected) begin
          fail($sformatf("epoch %0d: STATUS.model_underrun %0d, expected %0d", epoch, status[0], flag_expected));
        end
        if (status[0]) begin
          flagged++;
          reg_write_word(CH_STATUS, STATUS_UNDERRUN);
        end
      end

      // Check the record of the epoch before
      wait_position(900);
      while (u_port.records.size() != 0) begin
        record = u_port.records.pop_front();
        check_model(record, 1'b0, 16'd0);
        flag_expected = (record.index() >= 3) && (record.index() <= RESUME_EPOCH + 1);
        lag_expected = (record.index() <= RESUME_EPOCH + 1) ? SIGNAL_DELAY - LOCAL_DELAY : SIGNAL_DELAY - RESUME_DELAY;
        if (record.index() != 9'(records_seen)) begin
          fail($sformatf("record of epoch %0d where epoch %0d was due", record.index(), records_seen));
        end
        if (record.words[0][16:0] != 17'd2000 || record.words[0][60] || record.words[0][58]) begin
          fail($sformatf("record of epoch %0d: word 0 %016h, expected 2000 samples and no window or strobe flag",
                         record.index(), record.words[0]));
        end
        check_peak(record, lag_expected, flag_expected);
        records_seen = int'(record.index()) + 1;
      end
      if (epoch > 0 && records_seen != epoch) begin
        fail($sformatf("no record of epoch %0d", epoch - 1));
        records_seen = epoch;
      end

      // Write the ring ahead again with a new delay, then MODEL_WR_IDX
      if (epoch == RESUME_EPOCH) begin
        write_entries(RESUME_EPOCH + 1, 8, RESUME_DELAY);
        reg_write_word(CH_MODEL_WR_IDX, 32'(RESUME_EPOCH + 9));
        note($sformatf("entries %0d to %0d written with a local delay of %0d, MODEL_WR_IDX %0d", RESUME_EPOCH + 1,
                       RESUME_EPOCH + 8, RESUME_DELAY, RESUME_EPOCH + 9));
      end
      if (epoch % 32 == 0 || epoch >= RESUME_EPOCH - 8) begin
        note($sformatf("epoch %0d: %0d epochs flagged model_underrun so far", epoch, flagged));
      end
    end
  endtask

  // CTRL.kf_reset, then a session start, during a run of the filter
  task automatic test_filter_reset();
    pat_received record;
    longint unsigned latency;
    longint unsigned pulse;
    longint unsigned session;
    logic [8:0] epochs[6] = '{0, 1, 2, 3, 0, 1};
    bit initial_filter[6] = '{0, 1, 0, 1, 0, 0};
    watchdog_cycles = 64'd40_000;
    prepare(2100);
    write_entries(0, 16, LOCAL_DELAY);
    reg_write_word(CH_MODEL_WR_IDX, 32'd16);
    u_port.grant = 1'b1;
    start_tracking(32'h0);
    note("tracking with 2100-sample epochs, grants at once");

    // Time the record from the strobe that closes its epoch
    expect_record(9'd0, 3000, record);
    if (record == null) begin
      return;
    end
    check_model(record, 1'b0, 16'd0);
    latency = record.pending_at - strobe_cycle(2);
    note($sformatf("record of epoch 0 pending %0d cycles after the strobe that closed its epoch", latency));
    if (latency <= FILTER_CYCLES || latency > 1000) begin
      fail($sformatf("record latency of %0d cycles leaves no filter run to place a reset in", latency));
      return;
    end

    // Pulse kf_reset half way through the run of epoch 1
    wait_strobes(3);
    pulse = strobe_cycle(3) + latency - FILTER_CYCLES / 2;
    wait_before(pulse - WRITE_CYCLES);
    reg_write_word(CH_CTRL, CTRL_ENABLE | CTRL_KF_RESET);
    note($sformatf("CTRL written with kf_reset for a pulse in cycle %0d, %0d cycles after the strobe", pulse,
                   pulse - strobe_cycle(3)));
    if (written_at + WRITE_CYCLES != pulse) begin
      fail($sformatf("kf_reset written in cycle %0d, too late for a pulse in cycle %0d", written_at, pulse));
    end

    // Start a session in the run of epoch 3, with the channel disabled after the epoch closed
    wait_strobes(5);
    session = strobe_cycle(5) + latency - 200;
    strobe_in_cycle(session);
    wait_before(session - 230);
    reg_write_word(CH_CTRL, 32'h0);
    wait_before(session - 150);
    reg_write_word(CH_CTRL, CTRL_ENABLE);
    wait_strobes(6);
    if (written_at != session - 150 || strobe_cycle(6) != session) begin
      fail($sformatf("enable written in cycle %0d and strobe in cycle %0d, expected %0d and %0d", written_at,
                     strobe_cycle(6), session - 150, session));
    end
    note($sformatf("session restarted, first strobe in cycle %0d, %0d cycles after the strobe that closed epoch 3",
                   session, session - strobe_cycle(5)));

    // One record for every epoch, the reset ones with the filter's initial words
    foreach (epochs[k]) begin
      if (k == 0) begin
        continue;
      end
      expect_record(epochs[k], 3000, record);
      if (record == null) begin
        return;
      end
      note($sformatf("record of epoch %0d: lost %0d, loss count %0d, filter words %016h %016h", record.index(),
                     record.lost(), record.loss_count(), record.words[3], record.words[4]));
      if (initial_filter[k] && (record.words[3] != 64'h0 || record.words[4] != 64'h0)) begin
        fail($sformatf("record of epoch %0d: filter words %016h %016h, expected the initial words, all zero",
                       record.index(), record.words[3], record.words[4]));
      end
      check_model(record, 1'b0, 16'd0);
    end
    reg_expect(CH_LOSS_COUNT, 32'hffff, 32'd0, "loss count");
    reg_expect(CH_STATUS, STATUS_RECORD_LOST, 32'h0, "STATUS.record_lost");
  endtask

  // Write MODEL_WR_IDX a given number of cycles after the strobe that opens an epoch
  task automatic write_index_after(input int unsigned opening_strobe, input int unsigned delay, input logic [8:0] index);
    longint unsigned target;
    wait_strobes(opening_strobe - 1);
    target = strobe_cycle(opening_strobe - 1) + longint'(epoch_length) + delay;
    wait_before(target);
    reg_write_word(CH_MODEL_WR_IDX, 32'(index));
    if (written_at != target || strobes < opening_strobe || strobe_cycle(opening_strobe) + delay != target) begin
      fail($sformatf("MODEL_WR_IDX write in cycle %0d is not %0d cycles after strobe %0d", written_at, delay,
                     opening_strobe));
    end
  endtask

  // A MODEL_WR_IDX write in the cycle of the underrun test ends a dry ring, and so does a new session
  task automatic test_dry_write();
    // A write one cycle after the strobe changes MODEL_WR_IDX in the cycle of the underrun test
    localparam int TEST_DELAY = 1;
    localparam int LAST_EPOCH = 11;
    pat_received record;
    bit flagged[LAST_EPOCH + 1] = '{0, 0, 0, 1, 0, 0, 1, 1, 0, 0, 0, 1};
    watchdog_cycles = 64'd80_000;
    prepare(2000);
    write_entries(0, 16, LOCAL_DELAY);
    reg_write_word(CH_MODEL_WR_IDX, 32'd4);
    u_port.grant = 1'b1;
    start_tracking(32'h0);
    note("entries 0 to 15 written, MODEL_WR_IDX 4, tracking with 2000-sample epochs");

    // Epoch 3 finds entry 4 missing, so the ring is dry when the test at the start of epoch 3 sees the write
    write_index_after(4, TEST_DELAY, 9'd7);
    note("MODEL_WR_IDX 7 written in the underrun test at the start of epoch 3");

    // Write one cycle after the test at the start of epoch 6, which must miss it
    write_index_after(7, TEST_DELAY + 1, 9'd12);
    note("MODEL_WR_IDX 12 written a cycle after the underrun test at the start of epoch 6");

    // Check the flag of every epoch, with entries 7 and 12 missing
    for (int epoch = 0; epoch <= LAST_EPOCH; epoch++) begin
      expect_record(9'(epoch), 3000, record);
      if (record == null) begin
        return;
      end
      note($sformatf("record of epoch %0d: model_underrun %0d", record.index(), record.underrun()));
      check_peak(record, SIGNAL_DELAY - LOCAL_DELAY, flagged[epoch]);
      check_model(record, 1'b0, 16'd0);
    end

    // Start a new session on the dry ring, with MODEL_WR_IDX left at 12
    reg_write_word(CH_CTRL, 32'h0);
    start_tracking(32'h0);
    note("new session with MODEL_WR_IDX 12");
    for (int epoch = 0; epoch < 3; epoch++) begin
      expect_record(9'(epoch), 3000, record);
      if (record == null) begin
        return;
      end
      note($sformatf("record of epoch %0d: model_underrun %0d", record.index(), record.underrun()));
      check_peak(record, SIGNAL_DELAY - LOCAL_DELAY, 1'b0);
      check_model(record, 1'b0, 16'd0);
    end
  endtask

  // Magnitude |I| + |Q| of the waveform word of one lag
  function automatic longint lag_magnitude(input pat_received record, input int lag);
    longint i_sum;
    longint q_sum;
    i_sum = longint'($signed(record.words[5 + lag][47:24]));
    q_sum = longint'($signed(record.words[5 + lag][23:0]));
    return (i_sum < 0 ? -i_sum : i_sum) + (q_sum < 0 ? -q_sum : q_sum);
  endfunction

  // A session whose epoch 0 is not loaded continues the NCOs of the session before, at its rates
  task automatic test_epoch0_rate();
    localparam int START_DELAY = 8;
    localparam int STOP_POSITION = 700;
    localparam logic [63:0] PHASE_STEP = 64'd85899346;
    pat_received record;
    logic [127:0] recip;
    logic [127:0] product;
    logic [31:0] carrier_step;
    logic [31:0] code_step;
    logic [31:0] epoch_turn;
    logic [31:0] phase_end;
    logic [31:0] previous_end;
    logic [31:0] stopped_turn;
    int stopped_samples;
    int peak;
    real share;
    real share_expected;
    watchdog_cycles = 64'd60_000;
    prepare(2000);

    // Derive the steps per sample for one sample of delay and 0.02 cycle of carrier per epoch
    recip = ((128'd1 << 42) + 128'(epoch_length / 2)) / 128'(epoch_length);
    product = 128'(PHASE_STEP) * recip + (128'd1 << 41);
    carrier_step = product[73:42];
    product = (128'd1 << 16) * recip + (128'd1 << 31);
    code_step = product[63:32];
    epoch_turn = carrier_step * 32'(epoch_length);
    note($sformatf("carrier step %0d and code step %0d per sample", carrier_step, code_step));

    // Write entries 0 to 7 for session A, delay 8 + k samples and phase k x 0.02 cycle
    for (int k = 0; k < 8; k++) begin
      mem_write(DELAY_MEMORY, k, {32'h0, 16'(START_DELAY + k), 16'h0000});
      mem_write(PHASE_MEMORY, k, 64'(k) * PHASE_STEP);
    end
    reg_write_word(CH_MODEL_WR_IDX, 32'd8);
    u_port.grant = 1'b1;
    start_tracking(32'h0);
    note("session A on entries 0 to 7, MODEL_WR_IDX 8, 2000-sample epochs");

    // Stop session A after STOP_POSITION samples of epoch 4, then open session B with entry 1 missing.
    // The disable acts from the sample of the cycle after the write.
    wait_strobes(5);
    wait_position(STOP_POSITION - 1);
    reg_write_word(CH_CTRL, 32'h0);
    reg_write_word(CH_MODEL_WR_IDX, 32'd1);
    reg_write_word(CH_CTRL, CTRL_ENABLE);
    note($sformatf("session A stopped %0d samples into epoch 4, session B enabled with MODEL_WR_IDX 1",
                   STOP_POSITION));

    // Check the loaded epochs of session A
    for (int epoch = 0; epoch < 4; epoch++) begin
      expect_record(9'(epoch), 100, record);
      if (record == null) begin
        return;
      end
      phase_end = record.words[2][31:0];
      note($sformatf("session A epoch %0d: peak lag %0d, carrier phase at the end %08h", epoch, record.peak_lag(),
                     phase_end));
      check_peak(record, SIGNAL_DELAY - START_DELAY - epoch, 1'b0);
      if (phase_end != 32'(64'(epoch) * PHASE_STEP) + epoch_turn) begin
        fail($sformatf("session A epoch %0d: carrier phase at the end %08h, expected %08h", epoch, phase_end,
                       32'(64'(epoch) * PHASE_STEP) + epoch_turn));
      end
      check_model(record, 1'b0, 16'd0);
    end

    // Check the unloaded epochs of session B
    for (int epoch = 0; epoch < 3; epoch++) begin
      expect_record(9'(epoch), 4000, record);
      if (record == null) begin
        return;
      end
      phase_end = record.words[2][31:0];
      peak = SIGNAL_DELAY - START_DELAY - 4 - epoch;
      note($sformatf("session B epoch %0d: model_underrun %0d, peak lag %0d, carrier phase at the end %08h", epoch,
                     record.underrun(), record.peak_lag(), phase_end));
      check_peak(record, peak, 1'b1);
      if (record.words[0][16:0] != 17'd2000 || record.words[0][60]) begin
        fail($sformatf("session B epoch %0d: word 0 %016h, expected 2000 samples and no window error", epoch,
                       record.words[0]));
      end

      // Expect the carrier to run on at the frequency of epoch 4 of session A, from the phase after
      // its last active sample. Which sample the disable reaches first is left open by a few cycles.
      if (epoch == 0) begin
        stopped_turn = phase_end - 32'(64'd4 * PHASE_STEP) - epoch_turn;
        stopped_samples = int'(stopped_turn / carrier_step);
        note($sformatf("session B epoch 0 starts %0d carrier steps after epoch 4 of session A", stopped_samples));
        if (stopped_turn % carrier_step != 0 || stopped_samples < STOP_POSITION - 3 ||
            stopped_samples > STOP_POSITION + 3) begin
          fail($sformatf("session B epoch 0: carrier phase at the end %08h is %0d past the start of epoch 4 and one epoch, expected a multiple of %0d near %0d samples",
                         phase_end, stopped_turn, carrier_step, STOP_POSITION));
        end
      end else if (phase_end != previous_end + epoch_turn) begin
        fail($sformatf("session B epoch %0d: carrier phase at the end %08h, expected %08h", epoch, phase_end,
                       previous_end + epoch_turn));
      end
      previous_end = phase_end;

      // Expect the code delay to run on too, so that lag peak - 1 takes the part of the epoch past the
      // next whole sample. Chips of the other lags add about 0.02 of noise to the share.
      share = real'(lag_magnitude(record, peak - 1)) /
              real'(lag_magnitude(record, peak) + lag_magnitude(record, peak - 1));
      share_expected = real'(STOP_POSITION + epoch * int'(epoch_length)) * real'(code_step) / (2.0 ** 26);
      share_expected = share_expected - real'(int'($floor(share_expected)));
      note($sformatf("session B epoch %0d: lag %0d holds %0.3f of the two lags, expected %0.3f", epoch, peak - 1,
                     share, share_expected));
      if (share < share_expected - 0.05 || share > share_expected + 0.05) begin
        fail($sformatf("session B epoch %0d: lag %0d holds %0.3f of lags %0d and %0d, expected %0.3f from the code rate",
                       epoch, peak - 1, share, peak - 1, peak, share_expected));
      end
      check_model(record, 1'b0, 16'd0);
    end
  endtask
