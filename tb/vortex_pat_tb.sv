// Vortex-PAT top-level testbench
module vortex_pat_tb;
  import pat_signal_pkg::*;
  import pat_channel_model_pkg::*;
  import pat_top_model_pkg::*;

  // Lag count of the design's channels, checked against the first record
  localparam int LAGS = 12;
  localparam int RECORD_WORDS = RECORD_HEADER_WORDS + LAGS;

  // Minimum reset lengths of the interface specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;

  // Rising core_clk edge after core_rst_n rises at which smp_ready rises
  localparam int READY_EDGE = 5;

  // Epoch position rules for writes and reads that depend on the epoch
  localparam int QUIET_START = 900;
  localparam int QUIET_END = 150;

  // Addresses
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_CTRL = 12'h004;
  localparam logic [11:0] TOP_STATUS = 12'h008;
  localparam logic [11:0] TOP_EPOCH_COUNT = 12'h00C;
  localparam logic [11:0] TOP_MBIST_STATUS = 12'h010;

  localparam logic [5:0] CH_CTRL = 6'h00;
  localparam logic [5:0] CH_STATUS = 6'h01;
  localparam logic [5:0] CH_EPOCH_LIMIT = 6'h02;
  localparam logic [5:0] CH_RECIP = 6'h03;
  localparam logic [5:0] CH_MAG_THRESHOLD = 6'h04;
  localparam logic [5:0] CH_SLIP_THRESHOLD = 6'h05;
  localparam logic [5:0] CH_MODEL_WR_IDX = 6'h06;
  localparam logic [5:0] CH_EPOCH_IDX = 6'h07;
  localparam logic [5:0] CH_OFFSET_NEXT = 6'h08;
  localparam logic [5:0] CH_OFFSET_ACTIVE = 6'h09;
  localparam logic [5:0] CH_LOSS_COUNT = 6'h0A;
  localparam logic [5:0] CH_KF_Q0 = 6'h0C;
  localparam logic [5:0] CH_KF_Q1 = 6'h0D;
  localparam logic [5:0] CH_KF_Q2 = 6'h0E;
  localparam logic [5:0] CH_KF_R = 6'h0F;
  localparam logic [5:0] CH_MEM_ADDR = 6'h10;
  localparam logic [5:0] CH_MEM_CTRL = 6'h11;
  localparam logic [5:0] CH_MEM_DATA_LO = 6'h12;
  localparam logic [5:0] CH_MEM_DATA_HI = 6'h13;
  localparam logic [5:0] CH_OBS_FIRST = 6'h14;
  localparam logic [5:0] CH_OBS_LAST = 6'h1C;

  localparam logic [4:0] GEN_G2_INIT = 5'h00;
  localparam logic [4:0] GEN_CODE_RATE = 5'h04;
  localparam logic [4:0] GEN_CODE_PHASE = 5'h08;
  localparam logic [4:0] GEN_CHIP_INDEX = 5'h0C;
  localparam logic [4:0] GEN_OFFSET = 5'h10;
  localparam logic [4:0] GEN_APPLY_EPOCH = 5'h14;
  localparam logic [4:0] GEN_ARM = 5'h18;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1504_1001;
  localparam logic [31:0] ID_VALUE = 32'h5041_0001;

  // One channel's tracking scenario
  typedef struct {
    logic [9:0]  g2_init;
    int unsigned chip_index;
    logic [31:0] code_phase;
    logic [31:0] code_rate;
    int unsigned offset;
    real         delay0;
    real         delay_rate;
    int          spacing;
    real         carrier_phase;
    real         carrier_frequency;
    real         carrier_rate;
    real         residual0;
    real         residual_rate;
    real         residual_swing;
    real         residual_period;
    real         amplitude;
    logic [31:0] mag_threshold;
    logic [11:0] slip_threshold;
    bit          data_flips;
    int unsigned data_period;
    int unsigned data_offset;
    int unsigned fade_start;
    int unsigned fade_end;
    real         fade_gain;
  } track_plan_t;

  // Run selection and verdict
  string       test_name;
  int unsigned seed;
  real         core_period;
  int unsigned errors;
  int unsigned error_lines;
  int unsigned checks;
  realtime     watchdog_ns;
  bit          test_started;
  bit          run_selected;
  int unsigned random_state;

  // Clocks and resets
  logic core_clk;
  logic pclk;
  logic tck;
  logic core_rst_n;
  logic presetn;
  logic trst_n;
  realtime core_start;
  realtime pclk_start;
  realtime tck_start;
  longint unsigned core_cycles;
  int unsigned core_out_of_reset;

  // Design ports
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic        smp_ready;
  logic        smp_epoch;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Models and scoreboard
  pat_top_model      model;
  pat_record_checker scoreboard;
  pat_signal         signal;
  track_plan_t       plans[4];
  longint unsigned   epoch_starts[$];
  int unsigned       nominal_samples;
  logic [63:0]       record_words[$];
  int unsigned       records_checked;
  bit                feeding;
  bit                model_hold;

  vortex_pat dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_epoch     (smp_epoch),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pat_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  pat_tap_master u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  pat_sample_source u_source (
    .clk       (core_clk),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_epoch (smp_epoch),
    .smp_ready (smp_ready)
  );

  pat_axis_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast)
  );

  // Clocks

  initial begin
    core_clk = 1'b0;
    wait (test_started);
    #(core_start);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (test_started);
    #(pclk_start);
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  initial begin
    tck = 1'b0;
    wait (test_started);
    #(tck_start);
    forever begin
      #25.0;
      tck = ~tck;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Verdict

  function automatic void fail(input string text);
    errors++;
    if (error_lines < 40) begin
      $display("MISMATCH %0.1f ns [%s]: %s", $realtime, test_name, text);
      error_lines++;
    end
  endfunction

  function automatic void check_value(input string what, input logic [63:0] got, input logic [63:0] expected,
                                      input logic [63:0] mask = '1);
    checks++;
    if ((got & mask) !== (expected & mask)) begin
      fail($sformatf("%s: got %0h, expected %0h (mask %0h)", what, got & mask, expected & mask, mask));
    end
  endfunction

  function automatic void step(input string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  task automatic finish_run();
    step("finishing");
    if (u_sink.protocol_errors != 0) begin
      fail($sformatf("AXI4-Stream rule broken %0d times, first at %s", u_sink.protocol_errors, u_sink.first_error));
    end
    if (u_apb.timeouts != 0) begin
      fail($sformatf("%0d APB transfers got no pready", u_apb.timeouts));
    end
    for (int k = 0; k < 4; k++) begin
      if (model.channels[k].model_errors != 0) begin
        fail($sformatf("reference model: %s", model.channels[k].first_model_error));
      end
    end
    if (scoreboard.mismatches != 0 || scoreboard.format_errors != 0) begin
      errors += scoreboard.mismatches + scoreboard.format_errors;
      $display("MISMATCH records: %0d mismatches, %0d format errors, first: %s", scoreboard.mismatches,
               scoreboard.format_errors, scoreboard.first_error);
    end
    if (u_tap.tdo_errors != 0) begin
      fail($sformatf("tdo high in Run-Test/Idle %0d times", u_tap.tdo_errors));
    end
    $display("%s: %0d record spacings checked, longest %0d cycles", test_name, spacing_checks, spacing_longest);
    if (latency_checks != 0) begin
      $display("%s: %0d records timed from the strobe that closed their epoch, longest %0d cycles", test_name,
               latency_checks, latency_longest);
    end
    $display("%s: %0d checks, %0d records checked, %0d carrier phases checked, %0d errors, %0d core cycles", test_name,
             checks, records_checked, carrier_checks, errors, core_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Stop a run that hangs; each run sets its own limit
  initial begin
    wait (test_started);
    while ($realtime < watchdog_ns) begin
      #10000.0;
    end
    $display("MISMATCH watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Port monitors

  // Count core_clk edges since the reset pin rose
  // A monitor at an edge reads the count and smp_ready as they were after the edge before it.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_out_of_reset <= 0;
    end else if (core_out_of_reset < 1000) begin
      core_out_of_reset <= core_out_of_reset + 1;
    end
  end

  bit          monitors_on;
  int unsigned ready_errors;
  int unsigned apb_reset_errors;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      // smp_ready follows the core reset
      if (core_rst_n === 1'b0 && smp_ready !== 1'b0) begin
        ready_errors++;
        if (ready_errors < 4) begin
          fail("smp_ready high during core reset");
        end
      end
      if (core_rst_n === 1'b1 && core_out_of_reset >= READY_EDGE && smp_ready !== 1'b1) begin
        ready_errors++;
        if (ready_errors < 4) begin
          fail($sformatf("smp_ready low %0d edges after core_rst_n rose, expected high from edge %0d",
                         core_out_of_reset, READY_EDGE));
        end
      end
      if (core_rst_n === 1'b1 && core_out_of_reset < READY_EDGE && smp_ready !== 1'b0) begin
        ready_errors++;
        if (ready_errors < 4) begin
          fail($sformatf("smp_ready high %0d edges after core_rst_n rose, expected low until edge %0d",
                         core_out_of_reset, READY_EDGE));
        end
      end
      if (core_rst_n === 1'b0 && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high during core reset");
      end
    end
  end

  int unsigned pready_errors;
  realtime     presetn_fall;

  // Judge the reset only once it has had time to reach the flops, never at an edge of its own time step
  always @(negedge presetn) begin
    presetn_fall = $realtime;
  end

  always @(posedge pclk) begin
    if (monitors_on && presetn === 1'b0 && $realtime > presetn_fall + 0.01 &&
        (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0)) begin
      apb_reset_errors++;
      if (apb_reset_errors < 4) begin
        fail($sformatf("APB outputs not low during presetn: pready %0b pslverr %0b prdata %08h", pready, pslverr, prdata));
      end
    end

    // pready is high only in the cycle that completes an access phase
    if (monitors_on && presetn === 1'b1 && pready !== 1'b0 && !(psel === 1'b1 && penable === 1'b1)) begin
      pready_errors++;
      if (pready_errors < 4) begin
        fail("pready high outside an access phase");
      end
    end
  end

  // Edge times for placing events in core_clk cycles
  realtime core_edge_time;
  realtime core_edge_period;
  realtime pclk_edge_time;
  realtime tck_fall_time;
  realtime strobe_time;
  realtime access_time;
  bit      access_open;

  always @(posedge core_clk) begin
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (smp_valid === 1'b1 && smp_ready === 1'b1 && smp_epoch === 1'b1) begin
      strobe_time = $realtime;
    end
  end

  // Note the edge at which each APB access phase starts
  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (psel === 1'b1 && penable === 1'b1) begin
      if (!access_open) begin
        access_time = $realtime;
      end
      access_open = 1'b1;
    end else begin
      access_open = 1'b0;
    end
  end

  always @(negedge tck) begin
    tck_fall_time = $realtime;
  end

  // Time of the first core_clk edge after time t. A flop clocked at t itself takes the value from
  // before t, so an edge at exactly t does not count.
  function automatic realtime edge_after(input realtime t);
    real edges;
    edges = $floor((t - core_edge_time) / core_edge_period + 1.0e-6);
    return core_edge_time + (edges + 1.0) * core_edge_period;
  endfunction

  // Record starts on the stream

  // Keep the cycle of each record's first word and the stalled cycles so far
  localparam int RECORD_SPAN = RECORD_HEADER_WORDS + 3 * LAGS;
  localparam int GRANT_TURN = 4;

  // Strobes of a session whose records are timed, from the one that opens epoch 0
  bit              latency_on;
  longint unsigned latency_strobes[$];
  int unsigned     latency_checks;
  int unsigned     latency_longest;

  longint unsigned stream_starts[$];
  longint unsigned stream_stalls[$];
  longint unsigned stall_cycles;
  bit              stream_in_record;
  bit              spacing_valid;
  longint unsigned spacing_start;
  longint unsigned spacing_stalls;
  longint unsigned spacing_closed_at;
  int unsigned     spacing_checks;
  int unsigned     spacing_longest;

  always @(posedge core_clk) begin
    if (latency_on && smp_valid === 1'b1 && smp_ready === 1'b1 && smp_epoch === 1'b1) begin
      latency_strobes.push_back(core_cycles);
    end
    if (core_rst_n === 1'b1) begin
      if (m_axis_tready !== 1'b1) begin
        stall_cycles++;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (!stream_in_record) begin
          stream_starts.push_back(core_cycles);
          stream_stalls.push_back(stall_cycles);
        end
        stream_in_record = (m_axis_tlast !== 1'b1);
      end
    end
  end

  // Records of two channels that closed their epochs on one sample are captured in one cycle, and the
  // second waits while the first is received. With the stream never stalled, their first words leave
  // at most one channel record (5 + 3 LAGS cycles) plus the packer's turn (swap, grant and the
  // two-cycle view of obs_ready) apart. Weak and flagged epochs end the filter at other times.
  function automatic void spacing_check(input int k, input logic [63:0] words[$], input longint unsigned start,
                                        input longint unsigned stalls, input bit matched);
    longint unsigned closed_at;
    longint unsigned spacing;
    bit clean;
    closed_at = scoreboard.matched_closed_at;
    clean = matched && (words[0][60:56] == 5'd0);
    if (clean && spacing_valid && closed_at == spacing_closed_at && stalls == spacing_stalls) begin
      spacing = start - spacing_start;
      spacing_checks++;
      if (spacing > spacing_longest) begin
        spacing_longest = int'(spacing);
      end
      if (spacing > RECORD_SPAN + GRANT_TURN) begin
        fail($sformatf("channel %0d epoch %0d: record left the stream %0d cycles after the one before, expected at most %0d",
                       k, words[0][25:17], spacing, RECORD_SPAN + GRANT_TURN));
      end
    end
    spacing_valid = clean;
    spacing_start = start;
    spacing_stalls = stalls;
    spacing_closed_at = closed_at;
  endfunction

  // The strobe of epoch e + 1 closes epoch e. From there a strobe reaches the channel in 2 cycles,
  // dump_valid follows 5 cycles later, unwrap_valid LAGS + 49 cycles after it and kf_valid 492
  // cycles after that. The four channels' records then pass the packer one after another, and the
  // last one drains only once it is whole.
  localparam int RECORD_LATENCY = 2 + 5 + LAGS + 49 + 492 + 5 * (RECORD_SPAN + GRANT_TURN);

  function automatic void latency_check(input int k, input logic [63:0] words[$], input longint unsigned start);
    int e;
    longint unsigned latency;
    if (!latency_on) begin
      return;
    end
    e = int'(words[0][25:17]);
    latency_checks++;
    if (e + 1 >= latency_strobes.size()) begin
      fail($sformatf("channel %0d epoch %0d: record on the stream before the strobe that closes its epoch", k, e));
      return;
    end
    latency = start - latency_strobes[e + 1];
    if (latency > latency_longest) begin
      latency_longest = int'(latency);
    end
    if (latency > RECORD_LATENCY) begin
      fail($sformatf("channel %0d epoch %0d: record left the stream %0d cycles after the strobe that closed its epoch, expected at most %0d",
                     k, e, latency, RECORD_LATENCY));
    end
  endfunction

  // Model feeding and record collection

  // While model_hold is set, accepted samples and records wait for the bench to settle an outcome
  function automatic void feed_model();
    logic [8:0] entry;
    if (model_hold) begin
      return;
    end
    while (u_source.accepted.size() != 0) begin
      entry = u_source.accepted.pop_front();
      model.sample(entry[7:0], entry[8]);
    end
  endfunction

  function automatic void collect_records();
    logic [64:0] beat;
    int k;
    int unsigned matched;
    longint unsigned start;
    if (model_hold) begin
      return;
    end
    while (u_sink.words.size() != 0) begin
      beat = u_sink.words.pop_front();
      record_words.push_back(beat[63:0]);
      if (beat[64]) begin
        k = int'(record_words[0][63:62]);
        if (record_words.size() != RECORD_WORDS) begin
          fail($sformatf("record of %0d words from channel %0d; the bench expects LAGS = %0d", record_words.size(), k,
                         LAGS));
        end
        matched = scoreboard.matched[k];
        scoreboard.check(record_words, model.channels[k]);
        if (stream_starts.size() == 0) begin
          fail("record on the stream without a first word seen");
        end else begin
          start = stream_starts.pop_front();
          spacing_check(k, record_words, start, stream_stalls.pop_front(), scoreboard.matched[k] != matched);
          latency_check(k, record_words, start);
        end
        physical_check(k, record_words);
        carrier_check(k, record_words);
        records_checked++;
        record_words.delete();
      end else if (record_words.size() > RECORD_WORDS + 8) begin
        fail("stream word run without tlast");
        record_words.delete();
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (feeding) begin
      feed_model();
      collect_records();
    end
  end

  // Resets

  // Reset the core and everything that follows it in the bench
  task automatic core_reset_begin();
    @(negedge core_clk);
    feed_model();
    collect_records();
    core_rst_n = 1'b0;
    model.reset();
    u_source.restart(u_source.epoch_length);
    record_words.delete();
    stream_starts.delete();
    stream_stalls.delete();
    stream_in_record = 1'b0;
    spacing_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      scoreboard.clear_loss(k, model.channels[k].records_made);
    end
  endtask

  task automatic core_reset_end();
    #(0.3 * core_period);
    u_source.restart(u_source.epoch_length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_reset_begin();
    repeat (cycles) begin
      @(posedge core_clk);
    end
    core_reset_end();
  endtask

  task automatic pulse_apb_reset(input int cycles);
    presetn = 1'b0;
    repeat (cycles) begin
      @(posedge pclk);
    end
    #3.0;
    presetn = 1'b1;
  endtask

  task automatic pulse_tap_reset(input int cycles);
    trst_n = 1'b0;
    repeat (cycles) begin
      @(posedge tck);
    end
    #7.0;
    trst_n = 1'b1;
  endtask

  // All three resets at their minimum lengths, started at random points so that they overlap
  task automatic pulse_all_minimum();
    fork
      begin
        #(real'(random_range(0, 150)));
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        #(real'(random_range(0, 150)));
        pulse_apb_reset(APB_RESET_CYCLES);
      end
      begin
        #(real'(random_range(0, 150)));
        pulse_tap_reset(TAP_RESET_CYCLES);
      end
    join
  endtask

  // A reset pin that starts low, or a synchronizer that starts with its output low, gives the
  // flops behind it no falling edge, and flops on stopped clock gates then keep a random start
  // state in simulation. Release each reset for two edges of its clock, so that its
  // synchronizer output rises, and assert it again at once, so that every reset net falls.
  bit reset_nets_known;

  task automatic settle_reset_nets();
    fork
      begin
        repeat (CORE_RESET_CYCLES + 2) begin
          @(posedge core_clk);
        end
        #(0.3 * core_period);
        core_rst_n = 1'b1;
        repeat (2) begin
          @(posedge core_clk);
        end
        #0.1;
        core_rst_n = 1'b0;
      end
      begin
        repeat (APB_RESET_CYCLES + 2) begin
          @(posedge pclk);
        end
        #3.0;
        presetn = 1'b1;
        repeat (2) begin
          @(posedge pclk);
        end
        #0.1;
        presetn = 1'b0;
      end
      begin
        repeat (TAP_RESET_CYCLES + 2) begin
          @(posedge tck);
        end
        #7.0;
        trst_n = 1'b1;
        repeat (2) begin
          @(posedge tck);
        end
        #0.1;
        trst_n = 1'b0;
      end
    join
    reset_nets_known = 1'b1;
  endtask

  // All three resets, released in a random order
  task automatic reset_all();
    int order;
    if (!reset_nets_known) begin
      settle_reset_nets();
    end
    core_reset_begin();
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 10) begin
      @(posedge core_clk);
    end
    repeat (APB_RESET_CYCLES + 2) begin
      @(posedge pclk);
    end
    repeat (TAP_RESET_CYCLES + 1) begin
      @(posedge tck);
    end
    order = random_range(0, 2);
    if (order == 0) begin
      core_reset_end();
    end
    #(real'(random_range(1, 40)));
    presetn = 1'b1;
    if (order == 1) begin
      core_reset_end();
    end
    #(real'(random_range(1, 40)));
    trst_n = 1'b1;
    if (order == 2) begin
      core_reset_end();
    end
    repeat (6) begin
      @(posedge pclk);
    end
    u_tap.reset_logic();
  endtask

  // Register access

  function automatic logic [11:0] channel_address(input int k, input logic [5:0] register);
    return 12'h100 * (k + 1) + {4'h0, register, 2'b00};
  endfunction

  function automatic logic [11:0] generator_address(input int k, input logic [4:0] register);
    return 12'h040 + 12'h020 * k + {7'h0, register};
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int status;
    int unsigned cycles;
    u_apb.transfer(1'b1, address, data, unused, error, status, cycles);
    checks++;
    if (status != 0 || error) begin
      fail($sformatf("APB write %03h = %08h: status %0d, pslverr %0d", address, data, status, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int status;
    int unsigned cycles;
    u_apb.transfer(1'b0, address, 32'h0, data, error, status, cycles);
    checks++;
    if (status != 0 || error) begin
      fail($sformatf("APB read %03h: status %0d, pslverr %0d", address, status, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    check_value(what, data, expected, mask);
  endtask

  // Samples since the current epoch of channel k began
  function automatic longint epoch_position(input int k);
    return longint'(model.channels[k].sample_count - model.channels[k].epoch_first_sample);
  endfunction

  // Writes that act at epoch boundaries must land in the quiet part of an epoch
  function automatic void check_quiet(input int k, input string what);
    longint position;
    longint remaining;
    longint to_limit;
    if (!model.channels[k].tracking) begin
      return;
    end
    position = epoch_position(k);
    remaining = u_source.running ? longint'(u_source.epoch_length) - longint'(u_source.epoch_position) : 64'd1000000;
    to_limit = longint'(model.channels[k].limit_samples()) - position;
    if (to_limit < remaining) begin
      remaining = to_limit;
    end
    if (position < QUIET_START || remaining < QUIET_END) begin
      fail($sformatf("bench rule: %s on channel %0d at epoch position %0d, %0d before the next epoch", what, k,
                     position, remaining));
    end
  endfunction

  task automatic ch_write(input int k, input logic [5:0] register, input logic [31:0] data);
    if (register != CH_MEM_ADDR && register != CH_MEM_DATA_LO && register != CH_MEM_DATA_HI &&
        register != CH_MEM_CTRL) begin
      check_quiet(k, $sformatf("write of register %02h", register));
    end
    apb_write(channel_address(k, register), data);
    feed_model();
    if (register == CH_LOSS_COUNT) begin
      scoreboard.clear_loss(k, model.channels[k].records_made);
    end
    model.channels[k].write_register(register, data);
  endtask

  task automatic ch_read(input int k, input logic [5:0] register, output logic [31:0] data);
    apb_read(channel_address(k, register), data);
  endtask

  task automatic ch_expect(input int k, input logic [5:0] register, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    check_quiet(k, $sformatf("read of register %02h", register));
    apb_read(channel_address(k, register), data);
    feed_model();
    expected = model.channels[k].read_register(register);
    check_value($sformatf("channel %0d %s", k, what), data, expected, mask);
  endtask

  task automatic gen_write(input int k, input logic [4:0] register, input logic [31:0] data);
    if (register == GEN_OFFSET) begin
      check_quiet(k, "write of OFFSET");
    end
    apb_write(generator_address(k, register), data);
    feed_model();
    model.write_generator(k, register, data);
  endtask

  // Wait for MEM_CTRL busy to clear
  task automatic mem_wait(input int k);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(channel_address(k, CH_MEM_CTRL), data);
      polls++;
    end while (data[31] && polls < 50);
    if (data[31]) begin
      fail($sformatf("channel %0d MEM_CTRL busy for %0d polls", k, polls));
    end
  endtask

  task automatic mem_write(input int k, input int memory, input logic [7:0] entry, input logic [63:0] data,
                           input bit wait_busy = 1'b1);
    ch_write(k, CH_MEM_ADDR, {22'h0, 2'(memory), entry});
    ch_write(k, CH_MEM_DATA_LO, data[31:0]);
    ch_write(k, CH_MEM_DATA_HI, data[63:32]);
    ch_write(k, CH_MEM_CTRL, 32'h1);
    feed_model();
    model.channels[k].write_memory(memory, entry, data);
    if (wait_busy) begin
      mem_wait(k);
    end
  endtask

  task automatic mem_read(input int k, input int memory, input logic [7:0] entry, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    ch_write(k, CH_MEM_ADDR, {22'h0, 2'(memory), entry});
    ch_write(k, CH_MEM_CTRL, 32'h2);
    mem_wait(k);
    ch_read(k, CH_MEM_DATA_LO, low);
    ch_read(k, CH_MEM_DATA_HI, high);
    data = {high, low};
  endtask

  // TAP access

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    u_tap.shift_ir({60'h0, code}, 4, captured);
    checks++;
    if (!u_tap.aborted && captured[3:0] !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %04b, expected 0101", captured[3:0]));
    end
  endtask

  task automatic tap_read_idcode();
    logic [63:0] captured;
    tap_instruction(IR_IDCODE);
    u_tap.shift_dr(64'h0, 32, captured);
    check_value("IDCODE", captured[31:0], IDCODE_VALUE);
  endtask

  task automatic tap_mbist_run(input bit run);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    u_tap.shift_dr({63'h0, run}, 1, captured);
  endtask

  task automatic tap_mbist_status(output logic [16:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    u_tap.shift_dr(64'h0, 17, captured);
    status = captured[16:0];
  endtask

  // Tracking scenarios

  // Sample index of the first sample of epoch e of the session
  function automatic longint unsigned start_of_epoch(input int e);
    if (e < epoch_starts.size()) begin
      return epoch_starts[e];
    end
    return epoch_starts[epoch_starts.size() - 1] + longint'(e - epoch_starts.size() + 1) * nominal_samples;
  endfunction

  // Epoch starts for strobes every length samples from sample 0
  function automatic void regular_epochs(input int unsigned length, input int count);
    epoch_starts.delete();
    for (int e = 0; e < count; e++) begin
      epoch_starts.push_back(longint'(e) * length);
    end
    nominal_samples = length;
  endfunction

  function automatic real reflected_delay(input int k, input longint unsigned index);
    return plans[k].delay0 + plans[k].delay_rate * real'(index);
  endfunction

  function automatic real carrier_cycles(input int k, input longint unsigned index);
    real n;
    n = real'(index);
    return plans[k].carrier_phase + plans[k].carrier_frequency * n + 0.5 * plans[k].carrier_rate * n * n;
  endfunction

  function automatic real residual_cycles(input int k, input longint unsigned index);
    real swing;
    swing = 0.0;
    if (plans[k].residual_period > 0.0) begin
      swing = plans[k].residual_swing * $sin(2.0 * 3.14159265358979323846 * real'(index) / plans[k].residual_period);
    end
    return plans[k].residual0 + plans[k].residual_rate * real'(index) + swing;
  endfunction

  // Model entries for epoch e: the absolute delay and the carrier phase less the residual
  function automatic logic [31:0] delay_entry(input int k, input int e);
    real delay;
    delay = real'(plans[k].offset) + reflected_delay(k, start_of_epoch(e)) - real'(LAGS / 2 * plans[k].spacing);
    return 32'(longint'(delay * 65536.0));
  endfunction

  function automatic logic [63:0] phase_entry(input int k, input int e);
    real cycles;
    real whole;
    longint integer_part;
    longint fraction;
    cycles = carrier_cycles(k, start_of_epoch(e)) - residual_cycles(k, start_of_epoch(e));
    whole = $floor(cycles);
    integer_part = longint'(whole);
    fraction = longint'((cycles - whole) * 4294967296.0);
    return {integer_part[31:0], 32'h0} + 64'(fraction);
  endfunction

  // RECIP for a nominal epoch length, round(2^42 / N)
  function automatic logic [31:0] reciprocal(input int unsigned length);
    longint unsigned numerator;
    numerator = 64'd1 << 42;
    return 32'((numerator + longint'(length / 2)) / longint'(length));
  endfunction

  // Default plan of channel k
  function automatic track_plan_t default_plan(input int k);
    track_plan_t plan;
    logic [9:0] prn[4] = '{10'h3a5, 10'h1c7, 10'h2f0, 10'h0d3};
    plan.g2_init = prn[k];
    plan.chip_index = random_range(0, 1022);
    plan.code_phase = next_random();
    // Ten samples per chip: enough chips per epoch that the other channels' codes stay small
    plan.code_rate = 32'd429496730 + 32'(random_range(0, 4000000));
    plan.offset = 100 + 37 * k + random_range(0, 30);
    plan.spacing = 1 + (k + int'(random_range(0, 3))) % 4;
    plan.delay0 = real'(LAGS / 2 * plan.spacing) + 12.0 + real'(random_range(0, 1600)) / 100.0;
    plan.delay_rate = (real'(random_range(0, 2000)) - 1000.0) * 1.0e-7;
    plan.carrier_phase = real'(random_range(0, 1000)) / 1000.0;
    // Keep the channels' carriers apart, so the others' codes average out within an epoch
    plan.carrier_frequency = (real'(random_range(0, 1)) * 2.0 - 1.0) * (2.0e-3 + 6.0e-3 * real'(k) +
                                                                        real'(random_range(0, 1000)) * 1.0e-6);
    plan.carrier_rate = (real'(random_range(0, 2000)) - 1000.0) * 2.0e-13;
    plan.residual0 = (real'(random_range(0, 400)) - 200.0) / 1000.0;
    plan.residual_rate = (real'(random_range(0, 2000)) - 1000.0) * 2.0e-9;
    plan.residual_swing = 0.0;
    plan.residual_period = 0.0;
    plan.amplitude = 1.3;
    plan.mag_threshold = 32'd20000;
    plan.slip_threshold = 12'h400;
    plan.data_flips = 1'b0;
    plan.data_period = 0;
    plan.data_offset = 0;
    plan.fade_start = 0;
    plan.fade_end = 0;
    plan.fade_gain = 1.0;
    return plan;
  endfunction

  // Build the sample stream from the plans
  function automatic void build_signal(input real noise);
    pat_component component;
    longint unsigned start;
    longint unsigned delay_phase;
    signal = new();
    signal.noise = noise;
    signal.noise_seed = longint'(seed) * 64'h1000_0001;
    for (int k = 0; k < 4; k++) begin
      component = new();
      component.amplitude = plans[k].amplitude;
      component.chips = gold_code(plans[k].g2_init);

      // The reflection is the generator's code, later by the reflected delay
      start = ((longint'(plans[k].chip_index) + 1023 * 1000) << 32) + longint'(plans[k].code_phase);
      delay_phase = longint'(plans[k].delay0 * real'(plans[k].code_rate));
      component.code_phase = start - delay_phase;
      component.code_rate = longint'(real'(plans[k].code_rate) * (1.0 - plans[k].delay_rate));
      component.carrier_phase = plans[k].carrier_phase;
      component.carrier_frequency = plans[k].carrier_frequency;
      component.carrier_rate = plans[k].carrier_rate;
      component.data_seed = longint'(seed) + k;
      component.data_flips = plans[k].data_flips;
      component.data_period = plans[k].data_period;
      component.data_offset = plans[k].data_offset;
      component.fade_start = plans[k].fade_start;
      component.fade_end = plans[k].fade_end;
      component.fade_gain = plans[k].fade_gain;
      signal.components.push_back(component);
    end
    u_source.signal = signal;
  endfunction

  // Program channel k's registers and model rings, leaving CTRL alone
  task automatic program_models(input int k, input int entries, input int write_index = -1);
    ch_write(k, CH_EPOCH_LIMIT, 32'h10000);
    ch_write(k, CH_RECIP, reciprocal(nominal_samples));
    ch_write(k, CH_MAG_THRESHOLD, plans[k].mag_threshold);
    ch_write(k, CH_SLIP_THRESHOLD, {20'h0, plans[k].slip_threshold});
    ch_write(k, CH_KF_Q0, 32'd256);
    ch_write(k, CH_KF_Q1, 32'd655);
    ch_write(k, CH_KF_Q2, 32'd1678);
    ch_write(k, CH_KF_R, 32'd16384);
    for (int e = 0; e < entries; e++) begin
      mem_write(k, 0, 8'(e), {32'h0, delay_entry(k, e)}, 1'b0);
      mem_write(k, 1, 8'(e), phase_entry(k, e), 1'b0);
    end
    mem_wait(k);
    ch_write(k, CH_MODEL_WR_IDX, 32'((write_index < 0) ? entries : write_index));
  endtask

  // Queue generator k's set from its plan and arm it
  task automatic program_generator(input int k, input logic [15:0] apply_epoch);
    gen_write(k, GEN_G2_INIT, {22'h0, plans[k].g2_init});
    gen_write(k, GEN_CODE_RATE, plans[k].code_rate);
    gen_write(k, GEN_CODE_PHASE, plans[k].code_phase);
    gen_write(k, GEN_CHIP_INDEX, 32'(plans[k].chip_index));
    gen_write(k, GEN_OFFSET, 32'(plans[k].offset));
    gen_write(k, GEN_APPLY_EPOCH, {16'h0, apply_epoch});
    gen_write(k, GEN_ARM, 32'h1);
  endtask

  task automatic enable_channel(input int k);
    ch_write(k, CH_CTRL, {28'h0, 3'(plans[k].spacing - 1), 1'b1} | 32'h30);
  endtask

  // Program channel k and its generator for a session that starts at the first strobe
  task automatic program_channel(input int k, input int entries, input logic [15:0] apply_epoch,
                                 input int write_index = -1);
    program_models(k, entries, write_index);
    program_generator(k, apply_epoch);
    enable_channel(k);
  endtask

  // Wait until channel k is at least position samples into an epoch after epoch e
  task automatic wait_epoch(input int k, input int e, input int position);
    int guard;
    guard = 0;
    forever begin
      @(negedge core_clk);
      feed_model();
      if (model.channels[k].tracking && model.channels[k].epoch_count > e && epoch_position(k) >= position) begin
        break;
      end
      guard++;
      if (guard > 400000) begin
        fail($sformatf("channel %0d never reached epoch %0d", k, e));
        break;
      end
    end
  endtask

  // Start a session on all four channels
  task automatic start_tracking(input int entries, input real noise, input int unsigned length, input int epochs,
                                input int write_index = -1, input int unsigned offer_percent = 100);
    regular_epochs(length, epochs + 4);
    u_source.offer_percent = offer_percent;
    build_signal(noise);
    for (int k = 0; k < 4; k++) begin
      residual_known[k] = 1'b0;
    end
    u_source.restart(length);
    for (int k = 0; k < 4; k++) begin
      program_channel(k, entries, 16'(model.epoch_count + 1), write_index);
    end
    apb_write(TOP_CTRL, 32'h1);

    // Leave time for the generator search
    repeat (1200) begin
      @(posedge core_clk);
    end
    u_source.running = 1'b1;
  endtask

  // Stop the stream and wait for every closed epoch's record
  task automatic drain_records(input int cycles);
    u_source.running = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    feed_model();
    collect_records();
    for (int k = 0; k < 4; k++) begin
      if (model.channels[k].records.size() != 0) begin
        fail($sformatf("channel %0d: %0d records of the model never arrived (first epoch %0d)", k,
                       model.channels[k].records.size(), model.channels[k].records[0].epoch));
      end
    end
  endtask

  // Check the observation registers and status of channel k against its latest record
  task automatic check_observation(input int k);
    for (logic [5:0] register = CH_OBS_FIRST; register <= CH_OBS_LAST; register++) begin
      ch_expect(k, register, 32'hffff_ffff, $sformatf("OBS register %02h", register));
    end
    ch_expect(k, CH_STATUS, 32'h0000_002f, "STATUS");
    ch_expect(k, CH_EPOCH_IDX, 32'h0000_01ff, "EPOCH_IDX");
    ch_expect(k, CH_OFFSET_ACTIVE, 32'h0000_ffff, "OFFSET_ACTIVE");
  endtask

  // Keep every ring ahead entries past its epoch while tracking runs
  bit refill_on;
  bit refill_busy;
  int refill_ahead;

  task automatic refill_loop();
    int written[4];
    int seen;
    int target;
    refill_busy = 1'b1;
    seen = -1;
    for (int k = 0; k < 4; k++) begin
      written[k] = int'(model.channels[k].model_wr_idx);
    end
    while (refill_on) begin
      @(negedge core_clk);
      feed_model();
      if (!model.channels[0].tracking || int'(model.channels[0].epoch_count) == seen || epoch_position(0) < QUIET_START) begin
        continue;
      end
      seen = int'(model.channels[0].epoch_count);

      // Advance the write index over entries whose writes are done
      for (int k = 0; k < 4; k++) begin
        if (written[k] != int'(model.channels[k].model_wr_idx)) begin
          ch_write(k, CH_MODEL_WR_IDX, 32'(written[k]));
        end
      end

      // Write the next entries; only the index write depends on the epoch
      for (int k = 0; k < 4; k++) begin
        target = (int'(model.channels[k].epoch_index) + refill_ahead) % 512;
        if (written[k] != target) begin
          while (written[k] != target) begin
            mem_write(k, 0, 8'(written[k]), {32'h0, delay_entry(k, written[k])}, 1'b0);
            mem_write(k, 1, 8'(written[k]), phase_entry(k, written[k]), 1'b0);
            written[k] = (written[k] + 1) % 512;
          end
          mem_wait(k);
        end
      end
    end
    refill_busy = 1'b0;
  endtask

  task automatic start_refill(input int ahead);
    refill_ahead = ahead;
    refill_on = 1'b1;
    fork
      refill_loop();
    join_none
  endtask

  task automatic stop_refill();
    refill_on = 1'b0;
    wait (!refill_busy);
  endtask

  // Checks against the signal itself: peak lag and unwrapped phase against the true residual
  bit physics_on;
  bit residual_known[4];
  int residual_offset[4];
  int physics_checks;

  function automatic void physical_check(input int k, input logic [63:0] words[$]);
    int e;
    real expected;
    int got;
    int difference;
    int peak;
    if (!physics_on || words[0][56] || words[0][60] || words[0][59]) begin
      return;
    end
    e = int'(words[0][25:17]);
    if (e == 0) begin
      return;
    end
    peak = int'(words[1][63:56]);
    if (peak < LAGS / 2 - 1 || peak > LAGS / 2 + 1) begin
      fail($sformatf("channel %0d epoch %0d: peak at lag %0d, the signal puts it at %0d", k, e, peak, LAGS / 2));
    end
    expected = residual_cycles(k, start_of_epoch(e) + nominal_samples / 2) * 8192.0;
    got = int'(sign24(words[2][55:32]));
    difference = got - int'(expected);
    if (!residual_known[k]) begin
      residual_offset[k] = ((difference + 2048 + 4096 * 1024) / 4096 - 1024) * 4096;
      residual_known[k] = 1'b1;
    end
    difference -= residual_offset[k];
    physics_checks++;
    if (difference > 500 || difference < -500) begin
      fail($sformatf("channel %0d epoch %0d: unwrapped phase %0d, the signal gives %0.0f (+%0d)", k, e, got,
                     expected, residual_offset[k]));
    end
  endfunction

  // Carrier NCO phase at the end of every steered epoch against the interpolated model (R7)
  int carrier_checks;

  function automatic void carrier_check(input int k, input logic [63:0] words[$]);
    logic [8:0] e;
    logic [7:0] next_entry;
    logic [63:0] start_phase;
    logic [63:0] end_phase;
    logic signed [47:0] difference;
    logic signed [31:0] miss;
    longint magnitude;
    longint bound;
    e = words[0][25:17];
    next_entry = e[7:0] + 8'd1;
    start_phase = model.channels[k].phase_model[e[7:0]];
    end_phase = model.channels[k].phase_model[next_entry];
    if (words[0][59] || words[0][16:0] != 17'(nominal_samples) || $isunknown(start_phase) || $isunknown(end_phase)) begin
      return;
    end
    difference = end_phase[47:0] - start_phase[47:0];
    magnitude = (difference < 0) ? -longint'(difference) : longint'(difference);
    bound = longint'(nominal_samples / 2) + longint'(real'(nominal_samples) * real'(magnitude) / 8796093022208.0) + 2;
    miss = words[2][31:0] - end_phase[31:0];
    carrier_checks++;
    if ((miss < 0 ? -longint'(miss) : longint'(miss)) > bound) begin
      fail($sformatf("channel %0d epoch %0d: carrier NCO phase %08h at the end, interpolated model %08h, bound %0d", k, e,
                     words[2][31:0], end_phase[31:0], bound));
    end
  endfunction

  // Runs

  `include "pat_bench_runs.svh"

  // Main

  initial begin
    errors = 0;
    error_lines = 0;
    checks = 0;
    records_checked = 0;
    test_started = 1'b0;
    run_selected = 1'b0;
    monitors_on = 1'b0;
    ready_errors = 0;
    apb_reset_errors = 0;
    pready_errors = 0;
    presetn_fall = 0.0;
    feeding = 1'b0;
    model_hold = 1'b0;
    core_edge_time = 0.0;
    core_edge_period = 7.1428;
    pclk_edge_time = 0.0;
    tck_fall_time = 0.0;
    strobe_time = 0.0;
    access_time = 0.0;
    access_open = 1'b0;
    refill_on = 1'b0;
    refill_busy = 1'b0;
    refill_ahead = 6;
    physics_on = 1'b0;
    physics_checks = 0;
    carrier_checks = 0;
    for (int k = 0; k < 4; k++) begin
      residual_known[k] = 1'b0;
      residual_offset[k] = 0;
    end
    core_cycles = 0;
    stall_cycles = 0;
    stream_in_record = 1'b0;
    spacing_valid = 1'b0;
    spacing_checks = 0;
    spacing_longest = 0;
    latency_on = 1'b0;
    latency_checks = 0;
    latency_longest = 0;
    nominal_samples = 0;
    reset_nets_known = 1'b0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;

    // Read the run's plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.1428;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 32'h1234_5677);
    u_sink.set_seed(seed * 7 + 3);

    // Start the clocks at random phases
    core_start = real'(random_range(0, 7000)) / 1000.0;
    pclk_start = real'(random_range(0, 20000)) / 1000.0;
    tck_start = real'(random_range(0, 50000)) / 1000.0;
    watchdog_ns = 2.0e6;
    model = new(LAGS);
    scoreboard = new(LAGS);
    $display("%s: seed %0d, core_clk %0.4f ns, LAGS %0d", test_name, seed, core_period, LAGS);
    test_started = 1'b1;
    feeding = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;

    run_selected = 1'b1;
  end

  // One process per run keeps each one's code apart
  initial begin
    wait (run_selected);
    if (!(test_name inside {"workload", "resets", "reset_apb", "underrun", "backpressure", "mbist", "dataflip",
                            "strobe_missing", "weak_epoch", "offset_change", "bridge_reset", "registers",
                            "packer_fifo"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "underrun") begin
      run_underrun();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "dataflip") begin
      run_dataflip();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "strobe_missing") begin
      run_strobe_missing();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "weak_epoch") begin
      run_weak_epoch();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "offset_change") begin
      run_offset_change();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "bridge_reset") begin
      run_bridge_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "packer_fifo") begin
      run_packer_fifo();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

endmodule
