// Bench runs, included in vortex_pat_tb

  // Read back from the waveform ring the entry of one lag of the last closed epoch
  task automatic check_waveform_entry(input int k);
    logic [63:0] entry;
    int slot;
    int address;
    slot = (int'(model.channels[k].closed_in_session) + model.channels[k].ring_depth - 1) % model.channels[k].ring_depth;
    address = slot * LAGS + int'(random_range(0, LAGS - 1));
    mem_read(k, 2, 8'(address), entry);
    check_value($sformatf("channel %0d waveform entry %0d", k, address), entry, {16'h0, model.channels[k].waveform[address]});
  endtask

  // Per-epoch register checks while the refill loop keeps the rings ahead
  task automatic observe_epochs(input int first, input int last, input bit observe);
    for (int e = first; e <= last; e++) begin
      wait_epoch(0, e, QUIET_START);
      if (observe && e >= 1) begin
        check_observation(e % 4);
        check_waveform_entry((e + 1) % 4);
        feed_model();
        apb_expect(TOP_EPOCH_COUNT, {16'h0, model.epoch_count}, 32'h0000_ffff, "EPOCH_COUNT");
      end
      step($sformatf("epoch %0d, %0d records checked", e, records_checked));
    end
  endtask

  // Sustained four-channel tracking

  task automatic run_workload();
    longint unsigned offered;
    longint unsigned accepted;
    real figure;
    watchdog_ns = 1.5e6;
    step("reset");
    reset_all();
    monitors_on = 1'b1;
    // Start every code NCO one LSB short of a chip step on the second sample after the apply.
    // With bit 1 of the rate clear, a phase of -2 rate - 1 gives a sum of 2^32 - 1 there, so a
    // carry worked out from a rate off by 2 LSB adds a chip.
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
      plans[k].code_rate[1] = 1'b0;
      plans[k].code_phase = 32'(0) - 2 * plans[k].code_rate - 32'd1;
    end

    step("programming four channels");
    physics_on = 1'b1;
    // Run past one turn of the waveform ring, which holds floor(256 / LAGS) epochs
    start_tracking(6, 1.2, 2500, 256 / LAGS + 2);
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    start_refill(6);
    observe_epochs(0, 256 / LAGS + 1, 1'b1);
    stop_refill();
    $display("FIGURE workload_end_ns %0.0f", $realtime);

    // Throughput over the stream
    offered = u_source.offered_cycles;
    accepted = u_source.accepted_count;
    figure = (offered == 0) ? 0.0 : real'(accepted) / real'(offered);
    $display("FIGURE samples_per_cycle %0.4f", figure);
    check_value("samples accepted while offered", accepted, offered);

    step("draining");
    drain_records(1500);
    for (int k = 0; k < 4; k++) begin
      check_value($sformatf("channel %0d records dropped", k), scoreboard.dropped[k], 0);
      if (scoreboard.matched[k] < 256 / LAGS + 1) begin
        fail($sformatf("channel %0d sent only %0d records", k, scoreboard.matched[k]));
      end
      ch_expect(k, CH_LOSS_COUNT, 32'h0000_ffff, "LOSS_COUNT");
    end
    apb_expect(TOP_STATUS, 32'h0, 32'h0000_01f1, "top STATUS");
    if (spacing_checks == 0) begin
      fail("no two records of one epoch were timed on the stream");
    end
  endtask

  // Each reset alone in mid-traffic, then all together

  task automatic check_reset_values();
    apb_expect(TOP_ID, ID_VALUE, 32'hffff_ffff, "ID");
    apb_expect(TOP_CTRL, 32'h0, 32'hffff_ffff, "top CTRL after reset");
    feed_model();
    apb_expect(TOP_EPOCH_COUNT, {16'h0, model.epoch_count}, 32'hffff_ffff, "EPOCH_COUNT after reset");
    for (int k = 0; k < 4; k++) begin
      apb_expect(channel_address(k, CH_CTRL), 32'h0, 32'hffff_ffff, "channel CTRL after reset");
      apb_expect(channel_address(k, CH_EPOCH_LIMIT), 32'h10000, 32'hffff_ffff, "EPOCH_LIMIT after reset");
      apb_expect(channel_address(k, CH_SLIP_THRESHOLD), 32'h400, 32'hffff_ffff, "SLIP_THRESHOLD after reset");
      apb_expect(channel_address(k, CH_MODEL_WR_IDX), 32'h0, 32'hffff_ffff, "MODEL_WR_IDX after reset");
      apb_expect(channel_address(k, CH_KF_R), 32'h0, 32'hffff_ffff, "KF_R after reset");
      apb_expect(generator_address(k, GEN_G2_INIT), 32'h3ff, 32'hffff_ffff, "G2_INIT after reset");
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'hffff_ffff, "ARM after reset");
    end
  endtask

  // Read in the first pclk cycles after a core reset, which answer PSLVERR with zero data or the right value
  task automatic read_after_core_reset(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    int status;
    int unsigned cycles;
    int tries;
    tries = 0;
    do begin
      u_apb.transfer(1'b0, address, 32'h0, data, error, status, cycles);
      checks++;
      if (status != 0) begin
        fail($sformatf("APB read %03h after core reset: status %0d", address, status));
      end
      if (error && data !== 32'h0) begin
        fail($sformatf("APB read %03h answered PSLVERR with data %08h", address, data));
      end
      if (!error && data !== expected) begin
        fail($sformatf("APB read %03h after core reset: %08h, expected %08h", address, data, expected));
      end
      tries++;
    end while (error && tries < 20);
    if (error) begin
      fail("APB still answers PSLVERR long after the core reset");
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] captured;
    bit error;
    int status;
    int unsigned cycles;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end
    start_tracking(12, 1.2, 2500, 8);
    wait_epoch(0, 2, 1200);

    // Core reset alone, while samples, APB and TAP traffic go on
    step("core_rst_n alone");
    fork
      begin
        tap_read_idcode();
      end
      begin
        u_apb.transfer(1'b1, channel_address(1, CH_RECIP), 32'h0bad_0bad, data, error, status, cycles);
        checks++;
        if (error && data !== 32'h0) begin
          fail($sformatf("write cut by the core reset: PSLVERR with data %08h", data));
        end
      end
      begin
        #(real'(random_range(0, 400)));
        pulse_core_reset(CORE_RESET_CYCLES);
        read_after_core_reset(channel_address(1, CH_EPOCH_LIMIT), 32'h10000);
      end
    join
    apb_expect(channel_address(1, CH_RECIP), 32'h0, 32'hffff_ffff, "RECIP written around the core reset");
    check_value("samples accepted after the core reset", u_source.accepted_count > 0, 1);
    check_reset_values();
    u_source.running = 1'b0;
    step("tracking after core_rst_n");
    start_tracking(12, 1.2, 2500, 8);
    wait_epoch(0, 2, 1200);

    // APB reset alone: tracking goes on, an access in the first cycle after it completes normally
    step("presetn alone");
    fork
      begin
        u_apb.transfer(1'b0, channel_address(2, CH_RECIP), 32'h0, data, error, status, cycles);
      end
      begin
        #(real'(random_range(20, 120)));
        pulse_apb_reset(APB_RESET_CYCLES);
      end
    join
    if (status == 0) begin
      check_value("RECIP read before presetn", data, model.channels[2].recip);
    end
    ch_expect(2, CH_MAG_THRESHOLD, 32'hffff_ffff, "first access after presetn");
    wait_epoch(0, 3, 1200);
    check_observation(1);

    // TAP reset alone, in the middle of a shift: IDCODE is selected at once
    step("trst_n alone");
    fork
      begin
        u_tap.reset_logic();
        tap_instruction(IR_BYPASS);
        u_tap.shift_dr(64'h0, 40, captured);
      end
      begin
        repeat (random_range(8, 40)) begin
          @(posedge tck);
        end
        #3.0;
        pulse_tap_reset(TAP_RESET_CYCLES);
      end
    join
    u_tap.reset_logic();
    u_tap.shift_dr(64'h0, 32, captured);
    check_value("IDCODE in the first operation after trst_n", captured[31:0], IDCODE_VALUE);
    wait_epoch(0, 4, 1200);
    check_observation(2);
    drain_records(800);
    u_source.running = 1'b1;

    // All three at their minimum lengths, overlapping, in mid-traffic
    step("all resets together at their minimum lengths");
    fork
      begin
        u_apb.transfer(1'b0, channel_address(0, CH_RECIP), 32'h0, data, error, status, cycles);
      end
      begin
        #(real'(random_range(0, 200)));
        pulse_all_minimum();
      end
    join
    u_tap.reset_logic();
    tap_read_idcode();
    read_after_core_reset(channel_address(0, CH_EPOCH_LIMIT), 32'h10000);
    check_reset_values();
    u_source.running = 1'b0;
    start_tracking(12, 1.2, 2500, 6);
    wait_epoch(0, 2, 1200);
    check_observation(3);
    drain_records(800);
    u_source.running = 1'b1;

    // All three together from a random point, released in a random order
    step("all resets together");
    repeat (random_range(100, 2000)) begin
      @(posedge core_clk);
    end
    fork
      begin
        u_apb.transfer(1'b1, channel_address(3, CH_KF_Q0), 32'h1234_5678, data, error, status, cycles);
      end
      begin
        tap_instruction(IR_IDCODE);
        u_tap.shift_dr(64'h0, 32, captured);
      end
      begin
        #(real'(random_range(0, 300)));
        reset_all();
      end
    join
    u_tap.reset_logic();
    tap_read_idcode();
    check_reset_values();
    u_source.running = 1'b0;
    step("tracking after all resets");
    start_tracking(12, 1.2, 2500, 6);
    wait_epoch(0, 3, 1200);
    check_observation(0);
    drain_records(1500);
  endtask

  // Resets in every cycle of an APB transfer

  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] marker;
    logic [11:0] target;
    logic [11:0] other;
    bit error;
    int status;
    int unsigned cycles;
    bit write;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    marker = 32'h0a5c_3e11;

    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 12; offset++) begin
        write = offset[0] ^ which[0];
        target = (offset % 4 < 2) ? channel_address(offset % 4, CH_RECIP) : generator_address(offset % 4, GEN_CODE_RATE);
        other = (offset % 4 < 2) ? generator_address(3, GEN_CODE_PHASE) : channel_address(3, CH_RECIP);

        // Known values in both registers
        old_value = next_random();
        new_value = next_random();
        apb_write(target, old_value);
        apb_write(other, marker);
        repeat (3) begin
          @(posedge pclk);
        end

        // The transfer and a reset that starts offset pclk cycles into it
        fork
          begin
            u_apb.transfer(write, target, new_value, data, error, status, cycles);
          end
          begin
            @(posedge pclk);
            repeat (offset) begin
              @(posedge pclk);
            end
            #(real'(random_range(1, 19)));
            case (which)
              0: pulse_core_reset(CORE_RESET_CYCLES);
              1: pulse_apb_reset(APB_RESET_CYCLES);
              default: pulse_tap_reset(TAP_RESET_CYCLES);
            endcase
          end
        join

        // The interrupted transfer
        checks++;
        case (which)
          0: begin
            if (status == 0 && error && data !== 32'h0) begin
              fail($sformatf("core reset at %0d: PSLVERR with data %08h", offset, data));
            end
            if (status == 0 && !error && !write && data !== old_value) begin
              fail($sformatf("core reset at %0d: read %08h, expected %08h", offset, data, old_value));
            end
          end
          1: begin
            if (status == 0 && !error && !write && data !== old_value) begin
              fail($sformatf("presetn at %0d: read %08h, expected %08h", offset, data, old_value));
            end
          end
          default: begin
            if (status != 0 || error) begin
              fail($sformatf("trst_n at %0d: APB transfer status %0d pslverr %0d", offset, status, error));
            end else if (!write && data !== old_value) begin
              fail($sformatf("trst_n at %0d: read %08h, expected %08h", offset, data, old_value));
            end
          end
        endcase

        // An access in the first cycle after the reset ends, then the outcome in both registers
        case (which)
          0: begin
            read_after_core_reset(other, 32'h0);
            apb_expect(target, 32'h0, 32'hffff_ffff, $sformatf("core reset at %0d: target after reset", offset));
            repeat (40) begin
              @(posedge pclk);
            end
            apb_expect(target, 32'h0, 32'hffff_ffff, $sformatf("core reset at %0d: no stale transfer", offset));
            apb_expect(TOP_ID, ID_VALUE, 32'hffff_ffff, "ID after core reset");
          end
          1: begin
            apb_expect(other, marker, 32'hffff_ffff, $sformatf("presetn at %0d: first access after it", offset));
            apb_read(target, data);
            checks++;
            if (write ? (data !== old_value && data !== new_value) : (data !== old_value)) begin
              fail($sformatf("presetn at %0d: target %08h, expected %08h%s", offset, data, old_value,
                             write ? $sformatf(" or %08h", new_value) : ""));
            end
          end
          default: begin
            u_tap.reset_logic();
            tap_read_idcode();
            apb_expect(other, marker, 32'hffff_ffff, $sformatf("trst_n at %0d: other register", offset));
            apb_expect(target, write ? new_value : old_value, 32'hffff_ffff,
                       $sformatf("trst_n at %0d: target register", offset));
          end
        endcase
      end
      step($sformatf("reset %0d swept over a transfer", which));
    end
  endtask

  // Model ring underrun and window error

  task automatic run_underrun();
    logic [63:0] entry;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end

    // Fourteen entries written, but the index says five: epochs 4, 5 and 6 find entry e + 1 missing
    step("tracking on a ring of five entries");
    start_tracking(14, 1.2, 2500, 12, 5);
    mem_write(2, 0, 8'd8, {32'h0, delay_entry(2, 8) + 32'd60 * 32'h10000});
    wait_epoch(0, 3, QUIET_START);
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS before the underrun");
    end

    // Software reads entries back while the steering reads the ring
    mem_read(1, 1, 8'd2, entry);
    check_value("phase model entry read back", entry, model.channels[1].phase_model[2]);
    mem_read(2, 0, 8'd3, entry);
    check_value("delay model entry read back", entry, {32'h0, model.channels[2].delay_model[3]});
    wait_epoch(0, 5, QUIET_START);
    step("refilled after the underrun");
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS after the underrun");
      ch_write(k, CH_MODEL_WR_IDX, 32'd14);
    end
    check_value("underrun seen by the model", model.channels[0].underruns >= 1, 1);

    // Clear the sticky bits and watch them stay clear while steering works
    wait_epoch(0, 7, QUIET_START);
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS with the window error");
      ch_write(k, CH_STATUS, 32'h1f);
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS cleared");
    end
    wait_epoch(0, 9, QUIET_START);
    for (int k = 0; k < 2; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS after steering resumed");
      check_observation(k);
    end
    wait_epoch(0, 10, QUIET_START);
    for (int k = 2; k < 4; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS after steering resumed");
      check_observation(k);
    end
    check_value("window errors seen by the model", model.channels[2].window_errors, 2);
    check_value("underruns seen by the model", model.channels[0].underruns, 3);
    drain_records(1500);
  endtask

  // Back-pressure that fills both ping-pong buffers

  task automatic run_backpressure();
    int early;
    int late;
    int position;
    int unsigned drops;
    logic [31:0] data;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end
    step("tracking with the stream held");
    u_sink.policy = 2;
    start_tracking(6, 1.2, 2000, 38);
    start_refill(6);
    wait_epoch(0, 7, QUIET_START);
    apb_expect(TOP_STATUS, 32'h100, 32'h0000_0101, "packer busy while held");
    for (int k = 0; k < 4; k++) begin
      apb_read(channel_address(k, CH_LOSS_COUNT), data);
      if (data == 0) begin
        fail($sformatf("channel %0d dropped no record while the stream was held", k));
      end
    end

    // Clear one count while records are still being dropped
    ch_write(1, CH_LOSS_COUNT, 32'h0);
    step("releasing the stream at random");
    u_sink.policy = 1;
    u_sink.ready_percent = 40;

    // The packer stops granting for two epochs
    wait_epoch(0, 10, QUIET_START);
    step("packer disabled");
    apb_write(TOP_CTRL, 32'h0);
    u_sink.ready_percent = 100;
    wait_epoch(0, 12, QUIET_START);
    apb_write(TOP_CTRL, 32'h1);
    u_sink.policy = 0;

    // Grant a waiting record ever closer before the next record's capture. A late grant drops
    // the waiting record, an early one lets it finish; searching for the boundary makes the
    // capture meet the waiting record's header words, where the capture has to wait.
    step("grants searched against the record capture");
    early = 460;
    late = 640;
    for (int attempt = 0; attempt < 11; attempt++) begin
      position = (attempt < 6) ? (early + late) / 2 : early - 3 + int'(random_range(0, 4));
      drops = scoreboard.dropped[0];
      wait_epoch(0, 14 + 2 * attempt, 1300);
      apb_write(TOP_CTRL, 32'h0);
      wait_epoch(0, 16 + 2 * attempt, position);
      apb_write(TOP_CTRL, 32'h1);
      wait_epoch(0, 16 + 2 * attempt, 1250);
      if (attempt < 6 && scoreboard.dropped[0] > drops) begin
        late = position;
      end else if (attempt < 6) begin
        early = position;
      end
    end
    $display("grant boundary of channel 0 between epoch positions %0d and %0d", early, late);
    wait_epoch(0, 37, QUIET_START);
    stop_refill();
    drain_records(1800);

    // Every drop counted and reported
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_000f, "STATUS");
      apb_read(channel_address(k, CH_LOSS_COUNT), data);
      check_value($sformatf("channel %0d LOSS_COUNT", k), data, scoreboard.loss_count(k, model.channels[k].records_made));
      apb_read(channel_address(k, CH_STATUS), data);
      check_value($sformatf("channel %0d STATUS.record_lost", k), data[4], scoreboard.dropped[k] > 0);
      if (scoreboard.dropped[k] == 0) begin
        fail($sformatf("channel %0d dropped no record", k));
      end
      $display("channel %0d: %0d records, %0d dropped", k, scoreboard.matched[k], scoreboard.dropped[k]);
    end
    apb_read(TOP_STATUS, data);
    for (int k = 0; k < 4; k++) begin
      check_value($sformatf("top STATUS.record_lost[%0d]", k), data[4 + k], scoreboard.lost_flags[k] > 0);
    end
    check_value("top STATUS idle", data[8], 0);
    apb_write(TOP_STATUS, 32'hf0);
    apb_expect(TOP_STATUS, 32'h0, 32'h0000_01f1, "top STATUS cleared");
  endtask

  // March C- over the TAP, and aborted runs

  // Poll MBIST_STATUS over APB, or over the TAP as the test description does
  task automatic wait_mbist_done(input longint unsigned start, output logic [31:0] status,
                                 output longint unsigned cycles, input bit over_tap = 1'b0);
    logic [16:0] tap_status;
    logic [63:0] captured;
    bit seen_running;
    seen_running = 1'b0;
    do begin
      repeat (200) begin
        @(posedge core_clk);
      end
      if (over_tap) begin
        tap_mbist_status(tap_status);
        status = {16'h0, tap_status[15:0]};
        tap_instruction(IR_MBIST_CTRL);
        u_tap.shift_dr(64'h1, 1, captured);
        check_value("MBIST_CTRL run bit while polling", captured[0], 1);
      end else begin
        apb_read(TOP_MBIST_STATUS, status);
      end
      if (status[0]) begin
        seen_running = 1'b1;
      end
    end while (!status[1] && core_cycles - start < 30000);
    cycles = core_cycles - start;
    check_value("MBIST running seen", seen_running, 1);
  endtask

  // Memory contents of channel 0 after a test_mode pulse in March element M1 (r0 w1 upward).
  // test_mode holds the macros' enables low, so the write under the pulse is lost, and the read
  // data registers load the bypass copy, so a compare in the pulse fails. The run bit's synchronizer
  // input is held low in test mode, so the run stops with the commands already on their way.
  localparam int PULSE_CYCLE = 520;
  localparam int WINDOW_FIRST = 112;
  localparam int WINDOW_LAST = 143;

  task automatic test_mode_abort();
    logic [31:0] data;
    string pattern[3];
    string shape;
    longint unsigned start;
    int first_zero;

    // Give the bypass copy data that no background matches
    ch_write(0, CH_MEM_DATA_LO, 32'h5555_5555);
    ch_write(0, CH_MEM_DATA_HI, 32'h5555_5555);
    tap_mbist_run(1'b1);
    start = core_cycles;
    while (core_cycles < start + PULSE_CYCLE) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (2) begin
      @(negedge core_clk);
    end
    test_mode = 1'b0;
    repeat (100) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h0000_001c, 32'h0000_ffff, "MBIST_STATUS after test_mode: stopped, channel 0 failing");
    tap_mbist_run(1'b0);

    // Read the window of entries in all three memories
    for (int memory = 0; memory < 3; memory++) begin
      pattern[memory] = "";
      for (int entry = WINDOW_FIRST; entry <= WINDOW_LAST; entry++) begin
        ch_write(0, CH_MEM_ADDR, {22'h0, 2'(memory), 8'(entry)});
        ch_write(0, CH_MEM_CTRL, 32'h2);
        mem_wait(0);
        ch_read(0, CH_MEM_DATA_LO, data);
        if (data === 32'h0) begin
          pattern[memory] = {pattern[memory], "0"};
        end else if (data === 32'hffff_ffff) begin
          pattern[memory] = {pattern[memory], "1"};
        end else begin
          pattern[memory] = {pattern[memory], "x"};
          fail($sformatf("memory %0d entry %0d holds %08h after March elements M0 and M1", memory, entry, data));
        end
      end
      $display("memory %0d entries %0d to %0d: %s", memory, WINDOW_FIRST, WINDOW_LAST, pattern[memory]);
    end

    // Expect ones, the entry written under the pulse, the writes on their way, then the untouched zeros
    checks++;
    if (pattern[1] != pattern[0] || pattern[2] != pattern[0]) begin
      fail($sformatf("the three memories differ after one command stream: %s, %s, %s", pattern[0], pattern[1], pattern[2]));
    end
    for (int memory = 0; memory < 3; memory++) begin
      shape = pattern[memory].substr(0, 0);
      first_zero = -1;
      for (int i = 0; i < pattern[memory].len(); i++) begin
        if (pattern[memory][i] != shape[shape.len() - 1]) begin
          shape = {shape, pattern[memory].substr(i, i)};
        end
        if (first_zero < 0 && pattern[memory][i] == "0") begin
          first_zero = i;
        end
      end
      checks++;
      if (shape != "1010" || pattern[memory][first_zero + 1] != "1") begin
        fail($sformatf("memory %0d after the pulse: %s, expected ones, one lost write, ones, zeros", memory, pattern[memory]));
      end
    end
  endtask

  // A test_mode pulse in the top group's element M2 (r1 w0 upward). The buffers' read data
  // registers load the copy of the packer's idle port, which after a reset is not all ones, so the
  // reads compared under the pulse fail in both buffers and no channel bit is set.
  localparam int GROUP_CYCLES = 2584;
  localparam int TOP_PULSE_CYCLE = 4 * GROUP_CYCLES + 1036;

  task automatic top_test_mode_abort();
    longint unsigned start;
    tap_mbist_run(1'b1);
    start = core_cycles;
    while (core_cycles < start + 4 * GROUP_CYCLES + 300) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h0000_0001, 32'h0000_ffff, "MBIST running and passing in the top group");
    while (core_cycles < start + TOP_PULSE_CYCLE) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (2) begin
      @(negedge core_clk);
    end
    test_mode = 1'b0;
    repeat (100) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h0000_c000, 32'h0000_ffff, "MBIST_STATUS after test_mode: stopped, both buffers failing");
    tap_mbist_run(1'b0);
  endtask

  task automatic run_mbist();
    logic [63:0] patterns[4];
    logic [63:0] entry;
    logic [31:0] status;
    logic [16:0] tap_status;
    longint unsigned start;
    longint unsigned cycles;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    u_tap.reset_logic();
    tap_read_idcode();

    // Full run on all 14 macros; in each channel's group a software read waits, and a write
    // command given meanwhile is ignored
    step("March C- on all macros");
    tap_mbist_run(1'b1);
    start = core_cycles;
    // The waiting write keeps the entry of its MEM_CTRL write but stores the data of its grant
    for (int k = 0; k < 4; k++) begin
      while (core_cycles < start + 64'd2584 * k + 300) begin
        @(posedge core_clk);
      end
      patterns[k] = {next_random(), next_random()};
      ch_write(k, CH_MEM_ADDR, 32'h107);
      ch_write(k, CH_MEM_CTRL, 32'h1);
      repeat (60) begin
        @(posedge core_clk);
      end
      apb_expect(channel_address(k, CH_MEM_CTRL), 32'h8000_0000, 32'hffff_ffff, "MEM_CTRL busy while MBIST holds the SRAM");
      ch_write(k, CH_MEM_ADDR, 32'h009);
      ch_write(k, CH_MEM_DATA_LO, patterns[k][31:0]);
      ch_write(k, CH_MEM_DATA_HI, patterns[k][63:32]);
      apb_write(channel_address(k, CH_MEM_CTRL), 32'h1);
    end
    wait_mbist_done(start, status, cycles, 1'b1);
    apb_expect(TOP_MBIST_STATUS, 32'h2, 32'hffff_ffff, "MBIST_STATUS over APB after the run");
    for (int k = 0; k < 4; k++) begin
      apb_expect(channel_address(k, CH_MEM_CTRL), 32'h0, 32'hffff_ffff, "MEM_CTRL after MBIST released the SRAM");
      mem_read(k, 1, 8'h07, entry);
      check_value($sformatf("channel %0d entry written after MBIST released the SRAM", k), entry, patterns[k]);
      mem_read(k, 0, 8'h09, entry);
      if (entry[31:0] === patterns[k][31:0]) begin
        fail($sformatf("channel %0d carried out a MEM_CTRL write given while busy", k));
      end
    end
    $display("MBIST done after about %0d core cycles", cycles);
    check_value("MBIST_STATUS after the run", status, 32'h2, 32'h0000_ffff);
    tap_mbist_status(tap_status);
    check_value("TAP MBIST_STATUS after the run", tap_status, 17'h10002);
    if (cycles < 12800 || cycles > 14600) begin
      fail($sformatf("MBIST run took %0d cycles", cycles));
    end
    tap_mbist_run(1'b0);

    // Abort by trst_n in a random group
    step("MBIST aborted by trst_n in the group of the top buffers");
    u_tap.reset_logic();
    tap_mbist_run(1'b1);
    repeat (random_range(10600, 12600)) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h1, 32'h0000_0003, "MBIST running before the abort");
    pulse_tap_reset(TAP_RESET_CYCLES);
    repeat (60) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h0, 32'h0000_0003, "MBIST after trst_n");
    repeat (4000) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h0, 32'h0000_0003, "MBIST stays stopped after trst_n");

    // Abort by core_rst_n; the run bit left at 1 starts nothing
    step("MBIST aborted by core_rst_n");
    u_tap.reset_logic();
    tap_mbist_run(1'b1);
    repeat (random_range(1000, 10000)) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h1, 32'h0000_0003, "MBIST running before the core reset");
    pulse_core_reset(CORE_RESET_CYCLES);
    repeat (100) begin
      @(posedge core_clk);
    end
    tap_mbist_status(tap_status);
    check_value("TAP MBIST_STATUS after core_rst_n", tap_status, 17'h10000, 17'h10003);
    apb_expect(TOP_MBIST_STATUS, 32'h0, 32'h0000_0003, "MBIST after core_rst_n");
    repeat (3000) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_MBIST_STATUS, 32'h0, 32'h0000_0003, "run bit left high starts nothing");
    tap_mbist_run(1'b0);

    // Abort by test_mode in the first group's upward r0 w1 element
    step("MBIST aborted by a test_mode pulse");
    test_mode_abort();

    // Abort by test_mode in the top group's upward r1 w0 element
    step("MBIST aborted by a test_mode pulse in the top group");
    top_test_mode_abort();

    // Tracking again after the models are reloaded
    step("tracking after MBIST");
    for (int k = 0; k < 4; k++) begin
      model.channels[k].forget_memories();
      plans[k] = default_plan(k);
    end
    start_tracking(7, 1.2, 2000, 5);
    wait_epoch(0, 3, QUIET_START);
    check_observation(3);
    drain_records(1500);
    for (int k = 0; k < 4; k++) begin
      if (scoreboard.matched[k] < 2) begin
        fail($sformatf("channel %0d sent %0d records after MBIST", k, scoreboard.matched[k]));
      end
    end
  endtask

  // Navigation data sign flips

  // Right after each epoch closes, set one channel's slip threshold from the wrapped difference
  // that its unwrap is about to take: equal to its magnitude, or 1023 above it. The write lands
  // before the unwrap, and the old threshold of 1024 and the new one both give no slip, so the
  // record does not depend on that timing. The threshold returns to 1024 later in the epoch.
  bit threshold_probe_on;
  int threshold_probes;

  task automatic threshold_probe_loop();
    int unsigned seen;
    int target;
    int difference;
    int magnitude;
    logic [11:0] threshold;
    target = 0;
    seen = model.channels[0].records_made;
    while (threshold_probe_on) begin
      @(negedge core_clk);
      feed_model();
      if (model.channels[0].records_made == seen) begin
        continue;
      end
      seen = model.channels[0].records_made;
      difference = model.channels[target].last_difference;
      magnitude = (difference < 0) ? -difference : difference;
      if (model.channels[target].last_difference_valid && magnitude != 0 && magnitude <= 1024 &&
          model.channels[target].slip_threshold == 12'd1024) begin
        threshold = 12'((threshold_probes % 2 == 0) ? magnitude : magnitude + 1023);
        apb_write(channel_address(target, CH_SLIP_THRESHOLD), {20'h0, threshold});
        feed_model();
        model.channels[target].write_register(CH_SLIP_THRESHOLD, {20'h0, threshold});
        threshold_probes++;
        wait_epoch(target, int'(model.channels[target].epoch_count) - 1, QUIET_START);
        ch_write(target, CH_SLIP_THRESHOLD, 32'd1024);
      end
      target = (target + 1) % 4;
    end
  endtask

  task automatic run_dataflip();
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    physics_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
      plans[k].amplitude = 1.6;
      plans[k].mag_threshold = 32'd24000;
      plans[k].data_flips = 1'b1;
      plans[k].data_period = random_range(2600, 4400);
      plans[k].data_offset = random_range(0, 4000);
    end
    start_tracking(6, 1.0, 2500, 12, -1, 70);
    start_refill(6);
    threshold_probe_on = 1'b1;
    threshold_probes = 0;
    fork
      threshold_probe_loop();
    join_none
    observe_epochs(0, 11, 1'b0);
    threshold_probe_on = 1'b0;
    stop_refill();
    drain_records(1500);
    $display("dataflip: %0d slip thresholds set from the coming difference", threshold_probes);
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS");
      check_value($sformatf("channel %0d slips with data flips", k), model.channels[k].slips, 0);
    end
    $display("dataflip: %0d unwrapped phases checked against the signal", physics_checks);
    if (physics_checks < 20) begin
      fail($sformatf("only %0d epochs strong enough to check the unwrapped phase", physics_checks));
    end
  endtask

  // Missing strobe with full-scale input at the 65,536-sample limit

  task automatic run_strobe_missing();
    logic [4:0] sectors[4] = '{5'd1, 5'd10, 5'd19, 5'd28};
    watchdog_ns = 2.0e6;
    reset_all();
    monitors_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
      plans[k].code_rate = 32'h0;
      plans[k].carrier_frequency = 0.0;
      plans[k].carrier_rate = 0.0;
      plans[k].delay_rate = 0.0;
      plans[k].residual_rate = 0.0;
      plans[k].carrier_phase = (real'(sectors[k]) + 0.5) / 32.0;
      plans[k].residual0 = 0.0;
    end

    // Strobes at 0, 2500 and 5000, then none until 73,036
    epoch_starts.delete();
    nominal_samples = 2500;
    build_signal(0.0);
    signal.fixed = 1'b1;
    signal.fixed_value = 8'h88;
    u_source.restart(2500);
    u_source.schedule.push_back(2500);
    u_source.schedule.push_back(65536 + 2500);
    u_source.schedule.push_back(2500);
    for (int e = 0; e < 12; e++) begin
      epoch_starts.push_back(64'd0);
    end
    for (int k = 0; k < 4; k++) begin
      program_channel(k, 10, 16'(model.epoch_count + 1));
    end
    ch_write(3, CH_EPOCH_LIMIT, 32'd40000);
    ch_write(1, CH_EPOCH_LIMIT, 32'h1ffff);
    apb_write(TOP_CTRL, 32'h1);
    repeat (1200) begin
      @(posedge core_clk);
    end
    u_source.running = 1'b1;

    step("long epoch");
    wait_epoch(0, 2, 60000);
    for (int k = 0; k < 3; k++) begin
      ch_expect(k, CH_EPOCH_IDX, 32'h0000_01ff, "EPOCH_IDX in the long epoch");
    end
    wait_epoch(0, 3, QUIET_START);
    for (int k = 0; k < 4; k += 3) begin
      check_observation(k);
    end
    wait_epoch(0, 4, QUIET_START);
    for (int k = 1; k < 3; k++) begin
      check_observation(k);
    end
    wait_epoch(0, 5, 1200);
    drain_records(1500);
    for (int k = 0; k < 4; k++) begin
      check_value($sformatf("channel %0d missing strobes", k), model.channels[k].missing_strobes, 1);
    end
  endtask

  // Weak epochs, slips, filter and unwrap restarts

  task automatic run_weak_epoch();
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end

    // Every channel slips on purpose: swings through zero both ways, and steady drifts backward
    // and forward across the end of the half cycle
    for (int k = 0; k < 4; k++) begin
      plans[k].residual0 = 0.0;
      plans[k].residual_swing = 0.15;
      plans[k].residual_period = (9.0 + real'(k)) * 2500.0;
      plans[k].slip_threshold = 12'd300;
    end
    plans[1].residual0 = 0.1;
    plans[1].residual_rate = -1.2e-5;
    plans[1].residual_swing = 0.0;
    plans[1].slip_threshold = 12'd30;
    plans[0].residual_period = 15.0 * 2500.0;
    plans[2].residual0 = -0.1;
    plans[3].residual0 = 0.1;
    plans[2].residual_rate = 1.0e-5;
    plans[2].residual_period = 10.0 * 2500.0;
    plans[2].slip_threshold = 12'd40;

    // Fade channels 0 and 1 for two epochs; channel 3 starts with no strong epoch at all
    for (int k = 0; k < 2; k++) begin
      plans[k].fade_start = 4 * 2500 + 300;
      plans[k].fade_end = 6 * 2500 + 100;
      plans[k].fade_gain = 0.05;
    end
    plans[3].mag_threshold = 32'h00ff_ffff;
    start_tracking(6, 1.2, 2500, 14, -1, 75);

    // Give channels 1 and 3 the largest process noise, so that covariance, gains and products
    // saturate in both directions
    wait_epoch(1, 0, QUIET_START);
    ch_write(1, CH_KF_Q1, 32'h7fff_ffff);
    ch_write(1, CH_KF_Q2, 32'h7fff_ffff);
    ch_write(3, CH_KF_Q0, 32'hffff_ffff);
    ch_write(3, CH_KF_Q2, 32'h7fff_0000);
    start_refill(6);
    fork
      observe_epochs(0, 13, 1'b0);
      begin
        wait_epoch(1, 5, QUIET_START);
        ch_expect(0, CH_STATUS, 32'h0000_002f, "STATUS in the fade");
        ch_expect(1, CH_OBS_FIRST + 6'd2, 32'hffff_ffff, "unwrap held in the fade");
        ch_expect(3, CH_STATUS, 32'h0000_002f, "STATUS of the weak channel");
        wait_epoch(1, 6, QUIET_START);
        ch_write(3, CH_MAG_THRESHOLD, 32'd20000);
        wait_epoch(1, 7, QUIET_START);
        ch_write(0, CH_CTRL, {28'h0, 3'(plans[0].spacing - 1), 1'b1} | 32'h10);
        ch_write(1, CH_CTRL, {28'h0, 3'(plans[1].spacing - 1), 1'b1} | 32'h20);
        ch_expect(2, CH_STATUS, 32'h0000_002f, "STATUS with slips");
        ch_write(2, CH_STATUS, 32'h4);
        ch_expect(2, CH_STATUS, 32'h0000_002f, "STATUS after clearing the slip");
        for (int k = 0; k < 4; k++) begin
          wait_epoch(1, 8 + k, QUIET_START);
          check_observation(k);
        end
      end
    join
    stop_refill();
    drain_records(1500);
    check_value("weak epochs of channel 0", model.channels[0].weak_epochs >= 2, 1);
    check_value("weak epochs of channel 3", model.channels[3].weak_epochs >= 6, 1);
    for (int k = 0; k < 4; k++) begin
      $display("channel %0d: %0d slips, %0d of them backward, %0d backward through zero", k, model.channels[k].slips,
               model.channels[k].slips_backward, model.channels[k].slips_through_zero);
      check_value($sformatf("backward slips through zero on channel %0d", k), model.channels[k].slips_through_zero >= 1, 1);
      check_value($sformatf("slips of channel %0d in both directions", k),
                  model.channels[k].slips_backward >= 1 && model.channels[k].slips > model.channels[k].slips_backward ||
                  k == 1 && model.channels[k].slips_backward >= 3, 1);
    end
  endtask

  // Coarse offset moved while tracking

  task automatic run_offset_change();
    int shifts[4] = '{5, -7, 3, -4};
    logic [15:0] apply;
    longint unsigned strobe_sample;
    longint position;
    longint chips;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    physics_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end
    start_tracking(6, 1.2, 2500, 12, -1, 80);
    start_refill(6);
    wait_epoch(0, 1, QUIET_START);

    // Queue a new code phase and offset for all four at the strobe that opens epoch 6
    apply = 16'd7;
    strobe_sample = start_of_epoch(int'(apply) - 1);
    for (int k = 0; k < 4; k++) begin
      wait_epoch(0, 1 + k, QUIET_START);
      step($sformatf("queueing the offset change of channel %0d", k));
      position = (longint'(plans[k].chip_index) << 32) + longint'(plans[k].code_phase)
                 + longint'(strobe_sample) * longint'(plans[k].code_rate)
                 - longint'(shifts[k]) * longint'(plans[k].code_rate);
      chips = (position >>> 32) % 1023;
      if (chips < 0) begin
        chips += 1023;
      end

      // A write to the set while armed disarms it, so arm once more at the end
      gen_write(k, GEN_APPLY_EPOCH, {16'h0, apply});
      gen_write(k, GEN_ARM, 32'h1);
      apb_expect(generator_address(k, GEN_ARM), 32'h1, 32'h1, "ARM after arming");
      gen_write(k, GEN_CODE_PHASE, position[31:0]);
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'h1, "ARM after a write to the set");
      gen_write(k, GEN_CHIP_INDEX, 32'(chips));
      gen_write(k, GEN_OFFSET, 32'(int'(plans[k].offset) + shifts[k]));
      gen_write(k, GEN_ARM, 32'h0);
      gen_write(k, GEN_ARM, 32'h1);
      apb_expect(generator_address(k, GEN_CHIP_INDEX), 32'(chips), 32'hffff_ffff, "CHIP_INDEX read back");
      ch_expect(k, CH_OFFSET_NEXT, 32'h0000_ffff, "OFFSET_NEXT");
      ch_expect(k, CH_OFFSET_ACTIVE, 32'h0000_ffff, "OFFSET_ACTIVE before the change");
    end
    wait_epoch(0, int'(apply) - 1, QUIET_START);
    step("offsets applied");
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_OFFSET_ACTIVE, 32'h0000_ffff, "OFFSET_ACTIVE after the change");
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'h1, "ARM after the set applied");
      check_value($sformatf("generator %0d sets applied", k), model.generators[k].applied, 2);
    end
    wait_epoch(0, int'(apply) + 1, QUIET_START);
    for (int k = 0; k < 2; k++) begin
      check_observation(k);
    end
    wait_epoch(0, int'(apply) + 2, QUIET_START);
    for (int k = 2; k < 4; k++) begin
      check_observation(k);
    end
    wait_epoch(0, int'(apply) + 3, QUIET_START);
    stop_refill();
    drain_records(1500);
  endtask

  // Bridge data across resets of either side

  task automatic run_bridge_reset();
    logic [31:0] data;
    logic [31:0] values[8];
    logic [11:0] addresses[8];
    logic [31:0] written;
    bit error;
    int status;
    int unsigned cycles;
    int slot;
    bit write;
    watchdog_ns = 1.5e6;
    reset_all();
    monitors_on = 1'b1;
    for (int n = 0; n < 8; n++) begin
      addresses[n] = (n < 4) ? channel_address(n, CH_RECIP) : generator_address(n - 4, GEN_CODE_PHASE);
      values[n] = next_random();
      apb_write(addresses[n], values[n]);
    end

    // presetn at random points of random transfers
    step("presetn during transfers");
    for (int round = 0; round < 24; round++) begin
      slot = random_range(0, 7);
      write = next_random() % 2;
      written = next_random();
      fork
        u_apb.transfer(write, addresses[slot], written, data, error, status, cycles);
        begin
          #(real'(random_range(5, 260)));
          pulse_apb_reset(APB_RESET_CYCLES + random_range(0, 3));
        end
      join
      if (status == 0 && !error && !write) begin
        check_value("read finished before presetn", data, values[slot]);
      end

      // Every register holds its old value or the whole written one
      for (int n = 0; n < 8; n++) begin
        apb_read(addresses[n], data);
        checks++;
        if (n == slot && write && data === written) begin
          values[n] = written;
        end else if (data !== values[n]) begin
          fail($sformatf("register %03h reads %08h after presetn, expected %08h%s", addresses[n], data, values[n],
                         (n == slot && write) ? $sformatf(" or %08h", written) : ""));
          values[n] = data;
        end
      end
    end

    // core_rst_n during reads and writes: nothing written survives, no read returns stale data
    step("core_rst_n during transfers");
    for (int round = 0; round < 8; round++) begin
      slot = random_range(0, 7);
      write = round % 2;
      written = next_random();
      fork
        u_apb.transfer(write, addresses[slot], written, data, error, status, cycles);
        begin
          #(real'(random_range(5, 200)));
          pulse_core_reset(CORE_RESET_CYCLES + random_range(0, 8));
        end
      join
      checks++;
      if (error && data !== 32'h0) begin
        fail($sformatf("PSLVERR with data %08h", data));
      end
      if (!error && !write && data !== values[slot]) begin
        fail($sformatf("read %08h before the core reset, expected %08h", data, values[slot]));
      end
      read_after_core_reset(addresses[(slot + 1) % 8], 32'h0);
      for (int n = 0; n < 8; n++) begin
        apb_expect(addresses[n], 32'h0, 32'hffff_ffff, "register after core reset");
        values[n] = next_random();
        apb_write(addresses[n], values[n]);
      end
    end
  endtask

  // Register map, indirect memory access and the TAP registers

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    int status;
    int unsigned cycles;

    // Start from an idle bridge, which a transfer leaves busy for up to four cycles
    repeat (6) begin
      @(posedge pclk);
    end
    u_apb.transfer(write, address, 32'hffff_ffff, data, error, status, cycles);
    checks++;
    if (status != 0 || !error || data !== 32'h0 || cycles != 1) begin
      fail($sformatf("%s %03h: status %0d, pslverr %0d, data %08h, %0d access cycles; expected an error at once",
                     write ? "write" : "read", address, status, error, data, cycles));
    end
  endtask

  task automatic expect_rw(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] pattern;
    pattern = next_random();
    apb_write(address, pattern);
    apb_expect(address, pattern & mask, 32'hffff_ffff, $sformatf("register %03h read back", address));
    apb_write(address, ~pattern);
    apb_expect(address, ~pattern & mask, 32'hffff_ffff, $sformatf("register %03h read back", address));
  endtask

  task automatic run_registers();
    logic [15:0] count;
    logic [31:0] data;
    logic [63:0] entry;
    logic [63:0] captured;
    logic [16:0] tap_status;
    logic [63:0] pattern;
    watchdog_ns = 1.0e6;
    reset_all();
    monitors_on = 1'b1;

    // Top registers and the address map
    step("top registers");
    apb_expect(TOP_ID, ID_VALUE, 32'hffff_ffff, "ID");
    apb_write(TOP_ID, 32'h0);
    apb_expect(TOP_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    expect_rw(TOP_CTRL, 32'h1);
    apb_write(TOP_CTRL, 32'h0);
    apb_expect(TOP_STATUS, 32'h0, 32'hffff_ffff, "top STATUS");
    apb_expect(TOP_MBIST_STATUS, 32'h0, 32'hffff_ffff, "MBIST_STATUS");
    apb_expect(12'h014, 32'h0, 32'hffff_ffff, "unlisted top address");
    apb_write(12'h0fc, 32'hffff_ffff);
    apb_expect(12'h0fc, 32'h0, 32'hffff_ffff, "unlisted top address after a write");
    apb_expect(12'h0c0, 32'h0, 32'hffff_ffff, "address past the generators");
    expect_error(1'b0, 12'h500);
    expect_error(1'b1, 12'h7fc);
    expect_error(1'b0, 12'hffc);
    expect_error(1'b0, 12'h101);
    expect_error(1'b1, 12'h002);
    expect_error(1'b0, 12'h40e);
    for (int k = 0; k < 4; k++) begin
      apb_expect(generator_address(k, GEN_G2_INIT), 32'h3ff, 32'hffff_ffff, "G2_INIT reset value");
      for (logic [4:0] register = GEN_CODE_RATE; register <= GEN_ARM; register += 5'h4) begin
        apb_expect(generator_address(k, register), 32'h0, 32'hffff_ffff, "generator reset value");
      end
      expect_rw(generator_address(k, GEN_G2_INIT), 32'h3ff);
      expect_rw(generator_address(k, GEN_CODE_RATE), 32'hffff_ffff);
      expect_rw(generator_address(k, GEN_CODE_PHASE), 32'hffff_ffff);
      expect_rw(generator_address(k, GEN_CHIP_INDEX), 32'h3ff);
      expect_rw(generator_address(k, GEN_APPLY_EPOCH), 32'hffff);
      gen_write(k, GEN_OFFSET, 32'hfedc_0000 | 32'(k * 1111));
      apb_expect(generator_address(k, GEN_OFFSET), 32'(k * 1111), 32'hffff_ffff, "OFFSET read back");
      apb_expect(channel_address(k, CH_OFFSET_NEXT), 32'(k * 1111), 32'hffff_ffff, "OFFSET_NEXT follows OFFSET");
      gen_write(k, GEN_ARM, 32'h1);
      apb_expect(generator_address(k, GEN_ARM), 32'h1, 32'hffff_ffff, "ARM pending");
      gen_write(k, GEN_ARM, 32'h0);
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'hffff_ffff, "ARM cleared");
    end

    // Channel registers
    step("channel registers");
    for (int k = 0; k < 4; k++) begin
      for (logic [5:0] register = 6'h00; register < 6'h20; register++) begin
        if (register != CH_OFFSET_NEXT) begin
          ch_expect(k, register, 32'hffff_ffff, $sformatf("register %02h reset value", register));
        end
      end
      expect_rw(channel_address(k, CH_RECIP), 32'hffff_ffff);
      expect_rw(channel_address(k, CH_MAG_THRESHOLD), 32'h01ff_ffff);
      expect_rw(channel_address(k, CH_SLIP_THRESHOLD), 32'hfff);
      expect_rw(channel_address(k, CH_MODEL_WR_IDX), 32'h1ff);
      expect_rw(channel_address(k, CH_OFFSET_NEXT), 32'hffff);
      expect_rw(channel_address(k, CH_KF_Q0), 32'hffff_ffff);
      expect_rw(channel_address(k, CH_KF_Q1), 32'hffff_ffff);
      expect_rw(channel_address(k, CH_KF_Q2), 32'hffff_ffff);
      expect_rw(channel_address(k, CH_KF_R), 32'hffff_ffff);
      expect_rw(channel_address(k, CH_MEM_ADDR), 32'h3ff);
      apb_write(channel_address(k, CH_CTRL), 32'hffff_fffe);
      apb_expect(channel_address(k, CH_CTRL), 32'he, 32'hffff_ffff, "CTRL keeps its fields only");
      apb_write(channel_address(k, CH_CTRL), 32'h0);
      apb_write(channel_address(k, CH_EPOCH_LIMIT), 32'd5000);
      apb_expect(channel_address(k, CH_EPOCH_LIMIT), 32'd5000, 32'hffff_ffff, "EPOCH_LIMIT");
      apb_write(channel_address(k, CH_EPOCH_LIMIT), 32'h0);
      apb_expect(channel_address(k, CH_EPOCH_LIMIT), 32'h0, 32'hffff_ffff, "EPOCH_LIMIT written 0");
      apb_write(channel_address(k, CH_EPOCH_LIMIT), 32'hffff_ffff);
      apb_expect(channel_address(k, CH_EPOCH_LIMIT), 32'h1ffff, 32'hffff_ffff, "EPOCH_LIMIT written above 65536");
      apb_write(channel_address(k, CH_EPOCH_LIMIT), 32'h10000);
      for (logic [5:0] register = CH_EPOCH_IDX; register <= CH_LOSS_COUNT; register++) begin
        if (register != CH_OFFSET_NEXT) begin
          apb_write(channel_address(k, register), 32'hffff_ffff);
          apb_expect(channel_address(k, register), 32'h0, 32'hffff_ffff, "read-only register after a write");
        end
      end
      apb_write(channel_address(k, CH_STATUS), 32'hffff_ffff);
      apb_expect(channel_address(k, CH_STATUS), 32'h0, 32'hffff_ffff, "STATUS after a write");
      apb_write(channel_address(k, 6'h3f), 32'hffff_ffff);
      apb_expect(channel_address(k, 6'h3f), 32'h0, 32'hffff_ffff, "unused channel address");
      apb_expect(channel_address(k, 6'h0b), 32'h0, 32'hffff_ffff, "unused channel address");
      apb_expect(channel_address(k, 6'h1d), 32'h0, 32'hffff_ffff, "unused channel address");
      apb_write(channel_address(k, CH_OFFSET_NEXT), 32'h0);
      feed_model();
      model.channels[k].reset();
    end

    // Indirect memory access to all three arrays
    step("indirect memory access");
    for (int k = 0; k < 4; k++) begin
      for (int memory = 0; memory < 3; memory++) begin
        for (int n = 0; n < 3; n++) begin
          logic [7:0] index;
          index = 8'(random_range(0, 255));
          pattern = {next_random(), next_random()};
          mem_write(k, memory, index, pattern);
          mem_read(k, memory, index, entry);
          case (memory)
            0: check_value("delay model entry", entry, {32'h0, pattern[31:0]});
            1: check_value("phase model entry", entry, pattern);
            default: check_value("waveform entry", entry, {16'h0, pattern[47:0]});
          endcase
        end
      end

      // Both command bits write only; memory 3 does nothing
      pattern = {next_random(), next_random()};
      ch_write(k, CH_MEM_ADDR, 32'h105);
      ch_write(k, CH_MEM_DATA_LO, pattern[31:0]);
      ch_write(k, CH_MEM_DATA_HI, pattern[63:32]);
      ch_write(k, CH_MEM_CTRL, 32'h3);
      mem_wait(k);
      apb_expect(channel_address(k, CH_MEM_DATA_LO), entry[31:0], 32'hffff_ffff, "MEM_DATA after a write command");
      mem_read(k, 1, 8'h05, entry);
      check_value("entry written by both command bits", entry, pattern);
      ch_write(k, CH_MEM_CTRL, 32'h0);
      apb_expect(channel_address(k, CH_MEM_CTRL), 32'h0, 32'hffff_ffff, "MEM_CTRL after a write of 0");
      mem_read(k, 1, 8'h05, entry);
      check_value("entry after a MEM_CTRL write of 0", entry, pattern);
      ch_write(k, CH_MEM_ADDR, 32'h305);
      ch_write(k, CH_MEM_CTRL, 32'h2);
      apb_expect(channel_address(k, CH_MEM_CTRL), 32'h0, 32'hffff_ffff, "MEM_CTRL after a memory 3 command");
      apb_expect(channel_address(k, CH_MEM_DATA_HI), pattern[63:32], 32'hffff_ffff, "MEM_DATA after memory 3");
    end

    // Strobes counted with every channel idle
    step("epoch count");
    build_signal(1.0);
    u_source.restart(300);
    u_source.running = 1'b1;
    repeat (300 * 7 + 20) begin
      @(posedge core_clk);
    end
    u_source.running = 1'b0;
    repeat (10) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_EPOCH_COUNT, 32'd8, 32'hffff_ffff, "EPOCH_COUNT after eight strobes");
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_EPOCH_IDX, 32'hffff_ffff, "EPOCH_IDX while idle");
    end

    // Generator sets against strobes: two strobes in consecutive samples each compare their own
    // count, and a matching strobe during the search leaves the set armed
    step("generator queue against strobes");
    feed_model();
    count = model.epoch_count;
    gen_write(0, GEN_CHIP_INDEX, 32'd5);
    gen_write(0, GEN_APPLY_EPOCH, {16'h0, count + 16'd2});
    gen_write(0, GEN_ARM, 32'h1);
    gen_write(1, GEN_CHIP_INDEX, 32'd5);
    gen_write(1, GEN_APPLY_EPOCH, {16'h0, count + 16'd3});
    gen_write(1, GEN_ARM, 32'h1);
    gen_write(2, GEN_CHIP_INDEX, 32'd1022);
    gen_write(2, GEN_APPLY_EPOCH, {16'h0, count + 16'd1});
    gen_write(2, GEN_ARM, 32'h1);
    u_source.restart(1);
    u_source.schedule.push_back(1);
    u_source.schedule.push_back(400);
    u_source.running = 1'b1;
    repeat (1000) begin
      @(posedge core_clk);
    end
    u_source.running = 1'b0;
    repeat (10) begin
      @(posedge core_clk);
    end
    apb_expect(TOP_EPOCH_COUNT, {16'h0, count + 16'd5}, 32'hffff_ffff, "EPOCH_COUNT after consecutive strobes");
    apb_expect(generator_address(0, GEN_ARM), 32'h0, 32'hffff_ffff, "ARM after the second of two consecutive strobes");
    apb_expect(generator_address(1, GEN_ARM), 32'h0, 32'hffff_ffff, "ARM after the third consecutive strobe");
    apb_expect(generator_address(2, GEN_ARM), 32'h1, 32'hffff_ffff, "ARM after a matching strobe during the search");

    // TAP registers
    step("TAP");
    u_tap.reset_logic();
    u_tap.shift_dr(64'h0, 32, captured);
    check_value("IDCODE after Test-Logic-Reset", captured[31:0], IDCODE_VALUE);
    tap_read_idcode();
    tap_instruction(IR_BYPASS);
    pattern = {next_random(), next_random()};
    u_tap.shift_dr(pattern, 33, captured);
    check_value("BYPASS", captured[32:0], {pattern[31:0], 1'b0});
    tap_instruction(4'b0000);
    u_tap.shift_dr(pattern, 17, captured);
    check_value("unlisted instruction as BYPASS", captured[16:0], {pattern[15:0], 1'b0});

    // Shifts that pause in Pause-IR and Pause-DR lose nothing
    u_tap.shift_ir({60'h0, IR_IDCODE}, 4, captured, 2);
    check_value("Capture-IR through Pause-IR", captured[3:0], 4'b0101);
    u_tap.shift_dr(64'h0, 32, captured, 13);
    check_value("IDCODE through Pause-DR", captured[31:0], IDCODE_VALUE);
    tap_mbist_status(tap_status);
    check_value("TAP MBIST_STATUS", tap_status, 17'h10000);
    tap_instruction(IR_MBIST_CTRL);
    u_tap.shift_dr(64'h0, 1, captured);
    check_value("MBIST_CTRL run bit", captured[0], 0);
    fork
      begin
        repeat (4) begin
          @(posedge tck);
        end
        pulse_core_reset(700);
      end
      begin
        repeat (12) begin
          @(posedge tck);
        end
        tap_mbist_status(tap_status);
        check_value("TAP MBIST_STATUS during core reset", tap_status[16], 0);
      end
    join
    repeat (20) begin
      @(posedge tck);
    end
    tap_mbist_status(tap_status);
    check_value("TAP MBIST_STATUS after core reset", tap_status, 17'h10000);
  endtask
