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

  // Register names and reset values from the register maps
  function automatic string channel_register_name(input logic [5:0] register);
    case (register)
      CH_CTRL:           return "CTRL";
      CH_STATUS:         return "STATUS";
      CH_EPOCH_LIMIT:    return "EPOCH_LIMIT";
      CH_RECIP:          return "RECIP";
      CH_MAG_THRESHOLD:  return "MAG_THRESHOLD";
      CH_SLIP_THRESHOLD: return "SLIP_THRESHOLD";
      CH_MODEL_WR_IDX:   return "MODEL_WR_IDX";
      CH_EPOCH_IDX:      return "EPOCH_IDX";
      CH_OFFSET_NEXT:    return "OFFSET_NEXT";
      CH_OFFSET_ACTIVE:  return "OFFSET_ACTIVE";
      CH_LOSS_COUNT:     return "LOSS_COUNT";
      CH_KF_Q0:          return "KF_Q0";
      CH_KF_Q1:          return "KF_Q1";
      CH_KF_Q2:          return "KF_Q2";
      CH_KF_R:           return "KF_R";
      CH_MEM_ADDR:       return "MEM_ADDR";
      CH_MEM_CTRL:       return "MEM_CTRL";
      CH_MEM_DATA_LO:    return "MEM_DATA_LO";
      CH_MEM_DATA_HI:    return "MEM_DATA_HI";
      6'h14:             return "OBS_PHASE";
      6'h15:             return "OBS_PEAK_MAG";
      6'h16:             return "OBS_UNWRAP";
      6'h17:             return "OBS_CARR_PHASE";
      6'h18:             return "OBS_KF_PHASE";
      6'h19:             return "OBS_KF_FREQ";
      6'h1A:             return "OBS_KF_RATE";
      6'h1B:             return "OBS_KF_INNOV";
      6'h1C:             return "OBS_EPOCH";
      default:           return $sformatf("register %02h", register);
    endcase
  endfunction

  function automatic logic [31:0] channel_reset_value(input logic [5:0] register);
    case (register)
      CH_EPOCH_LIMIT:    return 32'h0001_0000;
      CH_SLIP_THRESHOLD: return 32'h0000_0400;
      default:           return 32'h0;
    endcase
  endfunction

  // Channel addresses 0x00 to 0x1C hold a register, except 0x0B
  function automatic bit channel_register_used(input logic [5:0] register);
    return register <= CH_OBS_LAST && register != 6'h0b;
  endfunction

  function automatic string generator_register_name(input logic [4:0] register);
    case (register)
      GEN_G2_INIT:     return "G2_INIT";
      GEN_CODE_RATE:   return "CODE_RATE";
      GEN_CODE_PHASE:  return "CODE_PHASE";
      GEN_CHIP_INDEX:  return "CHIP_INDEX";
      GEN_OFFSET:      return "OFFSET";
      GEN_APPLY_EPOCH: return "APPLY_EPOCH";
      default:         return "ARM";
    endcase
  endfunction

  function automatic logic [31:0] generator_reset_value(input logic [4:0] register);
    return (register == GEN_G2_INIT) ? 32'h3ff : 32'h0;
  endfunction

  // Entry 255 of the phase model is used because no session of the run reaches it, so steering
  // never reads it
  localparam logic [7:0] SPARE_ENTRY = 8'hff;

  // Every readable register against its reset value, while the channels are still off.
  // EPOCH_COUNT counts the strobes since the reset, so it is compared with the model.
  task automatic check_reset_values();
    logic [63:0] entry;
    apb_expect(TOP_ID, ID_VALUE, 32'hffff_ffff, "ID");
    apb_expect(TOP_CTRL, 32'h0, 32'hffff_ffff, "top CTRL after reset");
    apb_expect(TOP_STATUS, 32'h0, 32'hffff_ffff, "top STATUS after reset");
    apb_expect(TOP_MBIST_STATUS, 32'h0, 32'hffff_ffff, "MBIST_STATUS after reset");
    feed_model();
    apb_expect(TOP_EPOCH_COUNT, {16'h0, model.epoch_count}, 32'hffff_ffff, "EPOCH_COUNT after reset");
    for (int k = 0; k < 4; k++) begin
      for (logic [5:0] register = 6'h00; register <= CH_OBS_LAST; register++) begin
        if (channel_register_used(register)) begin
          apb_expect(channel_address(k, register), channel_reset_value(register), 32'hffff_ffff,
                     $sformatf("channel %0d %s after reset", k, channel_register_name(register)));
        end
      end
      for (logic [4:0] register = GEN_G2_INIT; register <= GEN_ARM; register += 5'h4) begin
        apb_expect(generator_address(k, register), generator_reset_value(register), 32'hffff_ffff,
                   $sformatf("generator %0d %s after reset", k, generator_register_name(register)));
      end
    end

    // Write the spare entry without writing MEM_DATA, so that it stores the write data's reset value
    for (int k = 0; k < 4; k++) begin
      ch_write(k, CH_MEM_ADDR, {22'h0, 2'd1, SPARE_ENTRY});
      ch_write(k, CH_MEM_CTRL, 32'h1);
      model.channels[k].write_memory(1, SPARE_ENTRY, 64'h0);
    end
    for (int k = 0; k < 4; k++) begin
      mem_wait(k);
      mem_read(k, 1, SPARE_ENTRY, entry);
      check_value($sformatf("channel %0d spare entry written with MEM_DATA as reset", k), entry, 64'h0);
    end
    step("reset values checked");
  endtask

  // Leave a nonzero word of the phase model in every channel's MEM_DATA, for the reset to clear
  task automatic load_memory_data(input int round);
    logic [63:0] word;
    logic [63:0] data;
    for (int k = 0; k < 4; k++) begin
      word = {32'hc3a5_5a00 | 32'(16 * round + k), 32'h96e1_1e00 | 32'(16 * round + k)};
      mem_write(k, 1, SPARE_ENTRY, word);
      mem_read(k, 1, SPARE_ENTRY, data);
      check_value($sformatf("channel %0d MEM_DATA before reset", k), data, word);
    end
    step("MEM_DATA loaded in every channel");
  endtask

  // Move every register off its reset value, so that a lost reset shows after the next reset.
  // The packer grants nothing for two epochs, so every channel drops a record and the record
  // after the drop sets the top's record_lost bit. Channels 0 and 1 end on weak epochs, which
  // set STATUS.weak_epoch. Channels 2 and 3 end on a measured epoch, because a weak epoch leaves
  // the Kalman innovation at 0.
  task automatic move_registers(input int round);
    int first;
    feed_model();
    first = model.channels[0].epoch_count;
    wait_epoch(0, first, QUIET_START);
    step("packer held, registers moved off their reset values");
    apb_write(TOP_CTRL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      // Values above 65536 read back as written and act as 65536
      ch_write(k, CH_EPOCH_LIMIT, 32'h0001_8000 + 32'(16 * round + k));
      ch_write(k, CH_SLIP_THRESHOLD, 32'h0000_0600 + 32'(16 * round + k));
      ch_write(k, CH_MAG_THRESHOLD, 32'h01ff_ffff);
      // Arm the set for an epoch count already passed, so that it never applies
      gen_write(k, GEN_CHIP_INDEX, 32'h155 + 32'(k));
      gen_write(k, GEN_ARM, 32'h1);
    end
    wait_epoch(0, first + 2, QUIET_START);
    apb_write(TOP_CTRL, 32'h1);
    for (int k = 2; k < 4; k++) begin
      ch_write(k, CH_MAG_THRESHOLD, plans[k].mag_threshold);
    end
    wait_epoch(0, first + 3, QUIET_START);
    load_memory_data(round);
  endtask

  // Before a reset, each register that check_reset_values reads must be off its reset value in
  // at least one channel. MEM_CTRL busy and STATUS.packer_busy last only a few cycles, and the
  // MBIST done bit is set before the first reset alone.
  task automatic check_registers_moved(input int round);
    logic [31:0] data;
    bit moved;
    apb_expect(TOP_CTRL, 32'h1, 32'hffff_ffff, "top CTRL before reset");
    apb_expect(TOP_STATUS, 32'hf0, 32'h0000_00f1, "top STATUS.record_lost before reset");
    if (round == 0) begin
      apb_expect(TOP_MBIST_STATUS, 32'h2, 32'hffff_ffff, "MBIST_STATUS before reset");
    end
    for (logic [5:0] register = 6'h00; register <= CH_OBS_LAST; register++) begin
      if (channel_register_used(register) && register != CH_MEM_CTRL) begin
        moved = 1'b0;
        for (int k = 0; k < 4; k++) begin
          apb_read(channel_address(k, register), data);
          moved |= (data != channel_reset_value(register));
        end
        if (!moved) begin
          fail($sformatf("%s holds its reset value in every channel before reset %0d",
                         channel_register_name(register), round));
        end
      end
    end
    for (logic [4:0] register = GEN_G2_INIT; register <= GEN_ARM; register += 5'h4) begin
      moved = 1'b0;
      for (int k = 0; k < 4; k++) begin
        apb_read(generator_address(k, register), data);
        moved |= (data != generator_reset_value(register));
      end
      if (!moved) begin
        fail($sformatf("%s holds its reset value in every generator before reset %0d",
                       generator_register_name(register), round));
      end
    end
    step($sformatf("every register off its reset value before reset %0d", round));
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

  // Stop the stream and let the sample on the port be taken first. Otherwise that sample is
  // counted in the next session's stream, which then starts one sample late and misses its strobe.
  task automatic stop_stream();
    u_source.running = 1'b0;
    repeat (2) begin
      @(posedge core_clk);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] captured;
    bit error;
    int status;
    int unsigned cycles;
    logic [31:0] mbist_status;
    longint unsigned mbist_start;
    longint unsigned mbist_cycles;
    watchdog_ns = 2.0e6;
    reset_all();
    monitors_on = 1'b1;

    // Leave MBIST done for the first reset to clear
    step("March C- before the first reset");
    tap_mbist_run(1'b1);
    mbist_start = core_cycles;
    wait_mbist_done(mbist_start, mbist_status, mbist_cycles);
    check_value("MBIST_STATUS after the run", mbist_status, 32'h2, 32'h0000_ffff);
    tap_mbist_run(1'b0);
    for (int k = 0; k < 4; k++) begin
      model.channels[k].forget_memories();
      plans[k] = default_plan(k);
    end

    // Sessions before a reset load 16 model entries, since moving the registers takes five epochs
    start_tracking(16, 1.2, 2500, 8);
    wait_epoch(0, 2, 1200);

    move_registers(0);
    check_registers_moved(0);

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
    stop_stream();
    step("tracking after core_rst_n");
    start_tracking(16, 1.2, 2500, 8);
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

    move_registers(1);
    check_registers_moved(1);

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
    stop_stream();
    start_tracking(16, 1.2, 2500, 6);
    wait_epoch(0, 2, 1200);
    check_observation(3);
    drain_records(800);
    u_source.running = 1'b1;

    move_registers(2);
    check_registers_moved(2);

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
    stop_stream();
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

  // Packer output queue filled in every stall
  // The packer reads up to four words ahead of the stream, into its output register and a
  // three-word queue. Eight cycles with m_axis_tready low let every read arrive, so each stall
  // writes all three queue words with successive record words, and only a full queue lets the
  // four ready cycles that follow take a word in every cycle.
  localparam int QUEUE_HOLD_CYCLES = 8;
  localparam int QUEUE_PASS_CYCLES = 4;

  task automatic run_packer_fifo();
    int unsigned epochs;
    int unsigned expected_windows;
    int unsigned sent;
    int unsigned matched_before[4];
    int unsigned dropped_before[4];
    epochs = 6;
    step("reset");
    reset_all();
    monitors_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      matched_before[k] = scoreboard.matched[k];
      dropped_before[k] = scoreboard.dropped[k];
    end
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end

    step($sformatf("tracking with the stream ready %0d of every %0d cycles", QUEUE_PASS_CYCLES,
                   QUEUE_HOLD_CYCLES + QUEUE_PASS_CYCLES));
    u_sink.hold_cycles = QUEUE_HOLD_CYCLES;
    u_sink.pass_cycles = QUEUE_PASS_CYCLES;
    u_sink.windows = 0;
    u_sink.full_windows = 0;
    u_sink.policy = 3;
    start_tracking(6, 1.2, 2000, epochs + 2);
    start_refill(6);
    for (int e = 1; e <= epochs; e++) begin
      wait_epoch(0, e, QUIET_START);
      step($sformatf("epoch %0d, %0d records checked, %0d of %0d ready windows full", e, records_checked,
                     u_sink.full_windows, u_sink.windows));
    end
    stop_refill();
    drain_records(1500);
    u_sink.policy = 0;

    // Every record arrives whole, and nearly every window drains a full queue
    sent = 0;
    for (int k = 0; k < 4; k++) begin
      check_value($sformatf("channel %0d records dropped", k), scoreboard.dropped[k] - dropped_before[k], 0);
      if (scoreboard.matched[k] - matched_before[k] < epochs) begin
        fail($sformatf("channel %0d sent only %0d records", k, scoreboard.matched[k] - matched_before[k]));
      end
      sent += scoreboard.matched[k] - matched_before[k];
    end

    // A window falls short only at a buffer swap or after the last word, so allow one of those per record
    expected_windows = (sent * RECORD_WORDS) / QUEUE_PASS_CYCLES - sent;
    $display("%s: %0d records, %0d ready windows, %0d with a word taken in every cycle", test_name, sent,
             u_sink.windows, u_sink.full_windows);
    if (u_sink.full_windows < expected_windows) begin
      fail($sformatf("only %0d ready windows took four words, expected at least %0d", u_sink.full_windows,
                     expected_windows));
    end
  endtask

  // Back-pressure that fills both ping-pong buffers

  // Grant channel 0's waiting record ever closer before the next record's capture. A late grant
  // drops the waiting record, an early one lets it finish; searching for the boundary makes the
  // capture meet the waiting record's header words, where the capture has to wait.
  task automatic grant_search(input int first_epoch, input int early, input int late);
    int position;
    int unsigned drops;
    string outcome;
    for (int attempt = 0; attempt < 11; attempt++) begin
      position = (attempt < 6) ? (early + late) / 2 : early - 3 + int'(random_range(0, 4));
      drops = scoreboard.dropped[0];
      wait_epoch(0, first_epoch + 2 * attempt, 1300);
      apb_write(TOP_CTRL, 32'h0);
      wait_epoch(0, first_epoch + 2 + 2 * attempt, position);
      apb_write(TOP_CTRL, 32'h1);
      wait_epoch(0, first_epoch + 2 + 2 * attempt, 1250);
      if (attempt < 6 && scoreboard.dropped[0] > drops) begin
        late = position;
      end else if (attempt < 6) begin
        early = position;
      end
      outcome = (scoreboard.dropped[0] > drops) ? "dropped" : "sent";
      step($sformatf("packer enabled at epoch position %0d, channel 0's waiting record %s", position, outcome));
    end
    $display("grant boundary of channel 0 between epoch positions %0d and %0d", early, late);
  endtask

  task automatic run_backpressure();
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

    // Search the grant boundary with all four channels tracking
    step("grants searched against the record capture");
    grant_search(14, 460, 640);

    // Search again with channel 0 alone. The round robin otherwise puts the other channels' waiting
    // records ahead of channel 0's, so its grant does not land within the few cycles before its capture.
    wait_epoch(0, 37, QUIET_START);
    step("grants searched with channel 0 alone");
    for (int k = 1; k < 4; k++) begin
      ch_write(k, CH_CTRL, 32'h0);
    end
    grant_search(38, 460, 640);
    wait_epoch(0, 61, QUIET_START);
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

    // Run the packer queue session here, since the bench holds twelve runs at most
    run_packer_fifo();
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

  // Abort by trst_n at the end of a group. The fall of the run bit is placed at the same phase
  // to core_clk as its rise, half a cycle before the edge that takes it, so both cross the
  // synchronizer in the same number of edges and the core first sees the bit low exactly
  // abort_cycle cycles after it saw it rise.
  localparam int RUN_CYCLES = 4 * GROUP_CYCLES + 2592;
  localparam int ABORT_QUIET_CYCLES = 1000;

  // Session on all four channels right after an abort, with no model entry written, so that every
  // epoch runs on after an underrun. Its first records are captured about 2,800 cycles after the
  // abort, so a buffer hold that came back within 4,100 cycles of the abort would stall them. Every
  // record is timed from the strobe that closes its epoch.
  localparam int TIMED_EPOCH_SAMPLES = 2000;
  localparam int TIMED_EPOCHS = 2;

  int unsigned timed_first_epoch;
  int unsigned timed_checks;
  int unsigned timed_drops[4];

  task automatic open_timed_session();
    step("session on all channels after the abort");
    for (int k = 0; k < 4; k++) begin
      timed_drops[k] = scoreboard.dropped[k];
      ch_write(k, CH_CTRL, 32'h1);
    end
    apb_write(TOP_CTRL, 32'h1);

    // Leave the steering its 72 cycles before the first strobe
    repeat (72) begin
      @(posedge core_clk);
    end
    timed_first_epoch = model.channels[0].epoch_count;
    timed_checks = latency_checks;
    latency_strobes.delete();
    latency_on = 1'b1;
    u_source.restart(TIMED_EPOCH_SAMPLES);
    u_source.running = 1'b1;
  endtask

  task automatic close_timed_session(input string place);
    wait_epoch(0, timed_first_epoch + TIMED_EPOCHS, QUIET_START);
    u_source.running = 1'b0;
    for (int k = 0; k < 4; k++) begin
      ch_write(k, CH_CTRL, 32'h0);
    end
    apb_write(TOP_CTRL, 32'h0);
    drain_records(200);
    latency_on = 1'b0;

    // Every record of the session came, none dropped, and the packer is idle for the next run
    check_value($sformatf("records timed after an %s", place), latency_checks - timed_checks, 4 * TIMED_EPOCHS);
    for (int k = 0; k < 4; k++) begin
      check_value($sformatf("channel %0d records dropped after an %s", k, place), scoreboard.dropped[k] - timed_drops[k], 0);
    end
    apb_expect(TOP_STATUS, 32'h0, 32'h0000_0100, "packer idle after the timed session");
    step($sformatf("%0d records of the session timed, longest %0d cycles so far", latency_checks - timed_checks,
                   latency_longest));
  endtask

  // The run bit falls with trst_n and the core sees it low within three cycles (Vortex-PAT
  // interface, section Resets). The run then ends 8 + 8 cycles later, 8 + 12 in the top group
  // (Vortex-PAT test description, section Start, result and abort).
  localparam int ABORT_SETTLE_CYCLES = 3 + 8 + 8 + 4;

  task automatic abort_in_cycle(input int abort_cycle, input bit with_records, output bit complete);
    realtime first_edge;
    realtime abort_time;
    logic [31:0] status;
    logic [31:0] later;
    int polls;
    string place;

    // Start from a stopped controller, so that one failing point does not spill into the next
    polls = 0;
    do begin
      apb_read(TOP_MBIST_STATUS, status);
      polls++;
      if (status[0]) begin
        repeat (200) begin
          @(posedge core_clk);
        end
      end
    end while (status[0] && polls < 40);
    if (status[0]) begin
      fail("MBIST still running 8,000 cycles after the last abort");
    end

    u_tap.reset_logic();
    tap_mbist_run(1'b1);
    first_edge = edge_after(tck_fall_time);
    abort_time = first_edge + (real'(abort_cycle) - 0.5) * core_edge_period;
    #(abort_time - $realtime);
    pulse_tap_reset(TAP_RESET_CYCLES);
    place = $sformatf("abort seen %0d cycles after the start", abort_cycle);

    // Stopped within the guard cycles with no fail bit, either aborted or, at the very end, complete
    while ($realtime < abort_time + real'(ABORT_SETTLE_CYCLES) * core_edge_period) begin
      @(posedge core_clk);
    end
    apb_read(TOP_MBIST_STATUS, status);
    complete = status[1];
    step($sformatf("%s: MBIST_STATUS %04h after %0d cycles", place, status[15:0], ABORT_SETTLE_CYCLES));
    check_value($sformatf("MBIST_STATUS %0d cycles after an %s", ABORT_SETTLE_CYCLES, place), status,
                {30'h0, complete, 1'b0}, 32'h0000_ffff);
    if (with_records) begin
      open_timed_session();
    end

    // No further command, buffer hold or compare follows
    while ($realtime < abort_time + real'(ABORT_QUIET_CYCLES) * core_edge_period) begin
      @(posedge core_clk);
    end
    apb_read(TOP_MBIST_STATUS, later);
    check_value($sformatf("MBIST_STATUS %0d cycles after an %s", ABORT_QUIET_CYCLES, place), later,
                {30'h0, complete, 1'b0}, 32'h0000_ffff);
    if (with_records) begin
      close_timed_session(place);
    end
  endtask

  // Sweep the abort over the end of the top group, then over the end of the first group. The top
  // sweep finds the last cycle of the run as the last abort that leaves done at 0, within a cycle
  // of RUN_CYCLES - 1 since the synchronizer edges are not counted alike by every reader, and the
  // first group's last cycle lies RUN_CYCLES - GROUP_CYCLES before it.
  task automatic abort_sweeps();
    bit complete;
    int last_aborted;
    int first_complete;
    int group_end;
    last_aborted = -1;
    first_complete = -1;
    step("MBIST aborted by trst_n at the end of the top group");
    for (int cycle = RUN_CYCLES - 2; cycle <= RUN_CYCLES + 2; cycle++) begin
      abort_in_cycle(cycle, 1'b1, complete);
      if (!complete && first_complete < 0) begin
        last_aborted = cycle;
      end else if (!complete) begin
        fail($sformatf("abort seen %0d cycles after the start left done at 0, after one at %0d completed the run",
                       cycle, first_complete));
      end else if (first_complete < 0) begin
        first_complete = cycle;
      end
    end
    if (last_aborted < 0 || first_complete < 0 || last_aborted > RUN_CYCLES) begin
      fail($sformatf("no end of the run from %0d to %0d cycles after the start (last abort %0d, first complete %0d)",
                     RUN_CYCLES - 2, RUN_CYCLES + 2, last_aborted, first_complete));
      last_aborted = RUN_CYCLES - 1;
    end
    step($sformatf("last cycle of the run %0d cycles after the start", last_aborted));

    group_end = last_aborted - (RUN_CYCLES - GROUP_CYCLES);
    step("MBIST aborted by trst_n at the end of the first group");
    for (int cycle = group_end - 2; cycle <= group_end + 2; cycle++) begin
      abort_in_cycle(cycle, 1'b0, complete);
      check_value($sformatf("done after an abort seen %0d cycles after the start", cycle), complete, 0);
    end
    u_tap.reset_logic();
  endtask

  task automatic run_mbist();
    logic [63:0] patterns[4];
    logic [63:0] entry;
    logic [31:0] status;
    logic [16:0] tap_status;
    longint unsigned start;
    longint unsigned cycles;
    realtime abort_time;
    int unsigned first_epoch;
    int unsigned matched_before[4];
    watchdog_ns = 2.5e6;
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
    abort_time = $realtime;
    pulse_tap_reset(TAP_RESET_CYCLES);
    while ($realtime < abort_time + real'(ABORT_SETTLE_CYCLES) * core_edge_period) begin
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

    // Abort seen around the last cycle of the top group and of the first group
    abort_sweeps();

    // Abort by test_mode in the first group's upward r0 w1 element
    step("MBIST aborted by a test_mode pulse");
    test_mode_abort();

    // Abort by test_mode in the top group's upward r1 w0 element
    step("MBIST aborted by a test_mode pulse in the top group");
    top_test_mode_abort();

    // Tracking again after the models are reloaded, with epochs and records counted from here
    step("tracking after MBIST");
    first_epoch = model.channels[0].epoch_count;
    for (int k = 0; k < 4; k++) begin
      matched_before[k] = scoreboard.matched[k];
      model.channels[k].forget_memories();
      plans[k] = default_plan(k);
    end
    start_tracking(7, 1.2, 2000, 5);
    wait_epoch(0, first_epoch + 3, QUIET_START);
    check_observation(3);
    drain_records(1500);
    for (int k = 0; k < 4; k++) begin
      if (scoreboard.matched[k] - matched_before[k] < 2) begin
        fail($sformatf("channel %0d sent %0d records after MBIST", k, scoreboard.matched[k] - matched_before[k]));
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

  // Position of generator k's code at a sample of the stream, in chips times 2^32, with the code
  // delayed by shift samples
  function automatic longint code_position(input int k, input longint unsigned sample, input int shift);
    return (longint'(plans[k].chip_index) << 32) + longint'(plans[k].code_phase)
           + longint'(sample) * longint'(plans[k].code_rate) - longint'(shift) * longint'(plans[k].code_rate);
  endfunction

  function automatic int unsigned chip_at(input longint position);
    longint chips;
    chips = (position >>> 32) % 1023;
    if (chips < 0) begin
      chips += 1023;
    end
    return int'(chips);
  endfunction

  // Every set applied at the first strobe while all four channels are disabled. Each channel is
  // then enabled and opens its session at the second strobe, on the offset that its set made
  // active, so its absolute delay models must give the planned lags without a window error.
  localparam int DISABLED_OFFSET = 827;

  task automatic start_after_disabled_sets(input int unsigned length, input int epochs,
                                           output logic [15:0] first_count);
    longint position;
    logic [31:0] data;
    int guard;

    // Generators run the direct code late by their offsets
    for (int k = 0; k < 4; k++) begin
      plans[k].offset = DISABLED_OFFSET + 61 * k;
      position = code_position(k, 0, int'(plans[k].offset));
      plans[k].chip_index = chip_at(position);
      plans[k].code_phase = position[31:0];
    end

    // Epoch 0 of every session starts at the second strobe
    regular_epochs(length, epochs + 4);
    foreach (epoch_starts[e]) begin
      epoch_starts[e] += length;
    end
    u_source.offer_percent = 80;
    build_signal(1.2);
    for (int k = 0; k < 4; k++) begin
      residual_known[k] = 1'b0;
    end
    u_source.restart(length);
    for (int k = 0; k < 4; k++) begin
      program_models(k, 6);
      program_generator(k, 16'(model.epoch_count + 1));
    end
    apb_write(TOP_CTRL, 32'h1);
    repeat (1200) begin
      @(posedge core_clk);
    end
    u_source.running = 1'b1;

    // Wait for the first strobe
    first_count = model.epoch_count + 16'd1;
    guard = 0;
    do begin
      @(negedge core_clk);
      feed_model();
      guard++;
    end while ((model.epoch_count != first_count || u_source.epoch_position < 300) && guard < 10000);
    if (guard >= 10000) begin
      fail("the first strobe never came");
    end
    step("sets applied with every channel disabled");
    for (int k = 0; k < 4; k++) begin
      apb_read(channel_address(k, CH_OFFSET_ACTIVE), data);
      check_value($sformatf("channel %0d OFFSET_ACTIVE after its set applied while disabled", k), data,
                  32'(plans[k].offset));
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'h1, "ARM after the set applied while disabled");
      check_value($sformatf("generator %0d sets applied", k), model.generators[k].applied, 1);
    end
    for (int k = 0; k < 4; k++) begin
      enable_channel(k);
    end
    first_count++;
  endtask

  // ARM written again around the strobe that applies the set. The bench cannot see the core cycle
  // of an APB write, only the pclk edge that starts its access phase, and the write follows that
  // edge by a fixed number of core_clk edges. Each trial therefore places the strobe a chosen
  // number of edges after the first core_clk edge of the access phase (its distance) and delays
  // the strobe by up to two empty cycles, 300 cycles ahead of it, to reach every distance. From
  // the distance of the write's own cycle down, the set applies with the values from before the
  // write, and the write arms it again. Above it the search is running at the strobe, and
  // nothing applies.
  localparam int ARM_SWEEP_FIRST = -1;
  localparam int ARM_SWEEP_LAST = 7;
  localparam int ARM_AFTER = -12;
  localparam int ARM_BEFORE = 150;
  localparam int ARM_CHIP_INDEX = 500;
  localparam realtime PCLK_PERIOD = 20.0;

  task automatic arm_trial(input int k, input int distance, input logic [15:0] old_offset,
                           input logic [15:0] new_offset, input logic [15:0] count, output bit applied);
    longint unsigned remaining;
    realtime strobe_at;
    realtime call_at;
    int gap;
    int reached;
    int measured;
    logic [31:0] data;
    logic [31:0] offset_active;
    logic [31:0] arm;
    logic [31:0] epoch_count;
    logic [8:0] entry;
    bit error;
    int status;
    int unsigned cycles;
    string place;
    string outcome;

    // Hold the model some 300 cycles before the strobe, with samples in every cycle
    while (u_source.epoch_length - u_source.epoch_position > 320) begin
      @(negedge core_clk);
    end
    feed_model();
    collect_records();
    model_hold = 1'b1;

    // Pick the transfer start and the gap that give the distance
    remaining = u_source.epoch_length - u_source.epoch_position;
    strobe_at = core_edge_time + real'(remaining + 1) * core_edge_period;
    gap = -1;
    call_at = 0.0;
    for (int j = 1; j < 400 && gap < 0; j++) begin
      reached = int'((strobe_at - edge_after(pclk_edge_time + PCLK_PERIOD * real'(j + 3))) / core_edge_period);
      if (distance - reached >= 0 && distance - reached <= 2) begin
        gap = distance - reached;
        call_at = pclk_edge_time + PCLK_PERIOD * real'(j) + 5.0;
      end
    end
    if (gap < 0) begin
      fail($sformatf("bench: no transfer start gives a distance of %0d cycles", distance));
      gap = 0;
      call_at = $realtime + 5.0;
    end
    if (gap > 0) begin
      u_source.running = 1'b0;
      repeat (gap) begin
        @(negedge core_clk);
      end
      u_source.running = 1'b1;
    end
    strobe_at += real'(gap) * core_edge_period;

    // Write 1 to ARM and let the strobe pass
    #(call_at - $realtime);
    u_apb.transfer(1'b1, generator_address(k, GEN_ARM), 32'h1, data, error, status, cycles);
    checks++;
    if (status != 0 || error) begin
      fail($sformatf("ARM write of generator %0d: status %0d, pslverr %0d", k, status, error));
    end
    while ($realtime < strobe_at + 20.0 * core_edge_period) begin
      @(negedge core_clk);
    end
    measured = int'((strobe_time - edge_after(access_time)) / core_edge_period);
    checks++;
    if (measured != distance || strobe_time < strobe_at - 0.5 || strobe_time > strobe_at + 0.5) begin
      fail($sformatf("bench: ARM write at distance %0d, planned %0d", measured, distance));
    end

    // Outcome at the ports
    apb_read(channel_address(k, CH_OFFSET_ACTIVE), offset_active);
    apb_read(generator_address(k, GEN_ARM), arm);
    apb_read(TOP_EPOCH_COUNT, epoch_count);
    applied = (offset_active[15:0] == new_offset);
    place = $sformatf("generator %0d (CHIP_INDEX %0d) with the ARM write at distance %0d", k,
                      model.generators[k].chip_index, measured);
    outcome = "set held";
    if (applied) begin
      outcome = "set applied";
    end
    step($sformatf("%s: %s, ARM %0d", place, outcome, arm[0]));
    check_value($sformatf("ARM of %s", place), arm, 32'h1, 32'h1);
    check_value($sformatf("EPOCH_COUNT after %s", place), epoch_count, {16'h0, count}, 32'hffff);
    checks++;
    if (!applied && offset_active[15:0] != old_offset) begin
      fail($sformatf("OFFSET_ACTIVE %0d after %s, expected %0d or %0d", offset_active[15:0], place, old_offset,
                     new_offset));
    end

    // Give the model the write on the side of the strobe where the design took it
    while (u_source.accepted.size() != 0 && !u_source.accepted[0][8]) begin
      entry = u_source.accepted.pop_front();
      model.sample(entry[7:0], entry[8]);
    end
    if (!applied) begin
      model.write_generator(k, GEN_ARM, 32'h0);
    end
    if (u_source.accepted.size() != 0) begin
      entry = u_source.accepted.pop_front();
      model.sample(entry[7:0], entry[8]);
    end else begin
      fail("bench: the strobe is not among the held samples");
    end
    model.write_generator(k, GEN_ARM, 32'h1);
    model_hold = 1'b0;
    feed_model();
    collect_records();
  endtask

  task automatic arm_sweep();
    int distances[$];
    int totals[4];
    int base;
    int k;
    int previous;
    int shift;
    int last_applied;
    int first_held;
    bit applied;
    bit outcomes[int];
    longint position;
    logic [15:0] count;

    // Close the session and plan one on which every set lands on chip 500. A code of exactly 1023
    // chips in four epochs brings each generator back to the middle of chip 500 at every one of its
    // trials, and the shift of three samples moves it by less than half a chip.
    for (int channel = 0; channel < 4; channel++) begin
      ch_write(channel, CH_CTRL, 32'h0);
    end
    base = int'(model.channels[0].epoch_count);
    distances.push_back(ARM_AFTER);
    for (int distance = ARM_SWEEP_FIRST; distance <= ARM_SWEEP_LAST; distance++) begin
      distances.push_back(distance);
    end
    distances.push_back(ARM_BEFORE);
    for (int channel = 0; channel < 4; channel++) begin
      plans[channel] = default_plan(channel);
      plans[channel].code_rate = 32'((64'd1023 << 32) / (4 * 2500));
      position = (longint'(ARM_CHIP_INDEX) << 32) + (64'sd1 << 31)
                 - longint'(channel + 2) * 2500 * longint'(plans[channel].code_rate);
      position = position % (64'sd1023 << 32);
      if (position < 0) begin
        position += 64'sd1023 << 32;
      end
      plans[channel].chip_index = int'(position >>> 32);
      plans[channel].code_phase = position[31:0];
      totals[channel] = 0;
    end
    step("second session, with a sample in every cycle");
    start_tracking(distances.size() + 4, 1.2, 2500, distances.size() + 2, -1, 100);

    // Trial n on generator n mod 4 at the strobe that opens epoch n + 2, its code moved by three
    // samples with the offset so that tracking goes on whether the set applies or not
    previous = -1;
    foreach (distances[n]) begin
      k = n % 4;
      wait_epoch(0, base + n + 1, QUIET_START);
      if (previous >= 0) begin
        gen_write(previous, GEN_ARM, 32'h0);
      end
      shift = (totals[k] > 0) ? -3 : 3;
      position = code_position(k, start_of_epoch(n + 2), shift);
      count = model.epoch_count + 16'd1;
      gen_write(k, GEN_CODE_PHASE, position[31:0]);
      gen_write(k, GEN_CHIP_INDEX, 32'(chip_at(position)));
      gen_write(k, GEN_OFFSET, 32'(int'(plans[k].offset) + shift));
      gen_write(k, GEN_APPLY_EPOCH, {16'h0, count});
      gen_write(k, GEN_ARM, 32'h1);
      arm_trial(k, distances[n], 16'(int'(plans[k].offset) + totals[k]), 16'(int'(plans[k].offset) + shift), count,
                applied);
      if (applied) begin
        totals[k] = shift;
      end
      outcomes[distances[n]] = applied;
      previous = k;
    end
    wait_epoch(0, base + distances.size() + 1, QUIET_START);
    gen_write(previous, GEN_ARM, 32'h0);

    // A write well after the strobe finds the set applied, one well before keeps it held
    check_value($sformatf("set applied with the ARM write %0d cycles after the strobe", -ARM_AFTER),
                outcomes[ARM_AFTER], 1);
    check_value($sformatf("set applied with the ARM write %0d cycles before the strobe", ARM_BEFORE),
                outcomes[ARM_BEFORE], 0);

    // One boundary in the window, the write's own cycle
    last_applied = ARM_SWEEP_FIRST - 1;
    first_held = ARM_SWEEP_LAST + 1;
    for (int distance = ARM_SWEEP_FIRST; distance <= ARM_SWEEP_LAST; distance++) begin
      if (outcomes[distance] && first_held <= ARM_SWEEP_LAST) begin
        fail($sformatf("set applied at distance %0d, after it was held at distance %0d", distance, first_held));
      end else if (outcomes[distance]) begin
        last_applied = distance;
      end else if (first_held > ARM_SWEEP_LAST) begin
        first_held = distance;
      end
    end
    checks++;
    if (last_applied < ARM_SWEEP_FIRST || first_held > ARM_SWEEP_LAST) begin
      fail($sformatf("the ARM write never met the strobe between distances %0d and %0d", ARM_SWEEP_FIRST,
                     ARM_SWEEP_LAST));
    end
    step($sformatf("ARM write in the strobe's cycle at distance %0d, in the cycle before at %0d", last_applied,
                   first_held));
    drain_records(1500);
  endtask

  task automatic run_offset_change();
    int shifts[4] = '{5, -7, 3, -4};
    int changed;
    logic [15:0] first_count;
    logic [15:0] apply;
    logic [31:0] data;
    longint unsigned strobe_sample;
    longint position;
    watchdog_ns = 2.0e6;
    reset_all();
    monitors_on = 1'b1;
    physics_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      plans[k] = default_plan(k);
    end
    start_after_disabled_sets(2500, 12, first_count);
    start_refill(6);

    // The session keeps the offsets of the sets
    wait_epoch(0, 1, QUIET_START);
    for (int k = 0; k < 4; k++) begin
      apb_read(channel_address(k, CH_OFFSET_ACTIVE), data);
      check_value($sformatf("channel %0d OFFSET_ACTIVE in its session", k), data, 32'(plans[k].offset));
      apb_read(channel_address(k, CH_STATUS), data);
      check_value($sformatf("channel %0d STATUS.window_error in its session", k), data[3], 0);
    end

    // Queue a new code phase and offset for all four at the strobe that opens epoch 6
    changed = 6;
    apply = first_count + 16'(changed);
    strobe_sample = start_of_epoch(changed);
    for (int k = 0; k < 4; k++) begin
      wait_epoch(0, 1 + k, QUIET_START);
      step($sformatf("queueing the offset change of channel %0d", k));
      position = code_position(k, strobe_sample, shifts[k]);

      // A write to the set while armed disarms it, so arm once more at the end
      gen_write(k, GEN_APPLY_EPOCH, {16'h0, apply});
      gen_write(k, GEN_ARM, 32'h1);
      apb_expect(generator_address(k, GEN_ARM), 32'h1, 32'h1, "ARM after arming");
      gen_write(k, GEN_CODE_PHASE, position[31:0]);
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'h1, "ARM after a write to the set");
      gen_write(k, GEN_CHIP_INDEX, 32'(chip_at(position)));
      gen_write(k, GEN_OFFSET, 32'(int'(plans[k].offset) + shifts[k]));
      gen_write(k, GEN_ARM, 32'h0);
      gen_write(k, GEN_ARM, 32'h1);
      apb_expect(generator_address(k, GEN_CHIP_INDEX), 32'(chip_at(position)), 32'hffff_ffff, "CHIP_INDEX read back");
      ch_expect(k, CH_OFFSET_NEXT, 32'h0000_ffff, "OFFSET_NEXT");
      ch_expect(k, CH_OFFSET_ACTIVE, 32'h0000_ffff, "OFFSET_ACTIVE before the change");
    end
    wait_epoch(0, changed, QUIET_START);
    step("offsets applied");
    for (int k = 0; k < 4; k++) begin
      ch_expect(k, CH_OFFSET_ACTIVE, 32'h0000_ffff, "OFFSET_ACTIVE after the change");
      apb_expect(generator_address(k, GEN_ARM), 32'h0, 32'h1, "ARM after the set applied");
      check_value($sformatf("generator %0d sets applied", k), model.generators[k].applied, 2);
    end
    wait_epoch(0, changed + 2, QUIET_START);
    for (int k = 0; k < 2; k++) begin
      check_observation(k);
    end
    wait_epoch(0, changed + 3, QUIET_START);
    for (int k = 2; k < 4; k++) begin
      check_observation(k);
    end
    wait_epoch(0, changed + 4, QUIET_START);
    stop_refill();
    drain_records(1500);

    // A second session for the ARM write against the applying strobe
    arm_sweep();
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
    if (status != 0 || !error || data !== 32'h0 || cycles != 2) begin
      fail($sformatf("%s %03h: status %0d, pslverr %0d, data %08h, %0d access cycles; expected an error after one wait state",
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
