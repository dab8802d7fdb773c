// Channel directed testbench

module pat_channel_tb;
  import pat_signal_pkg::*;
  import pat_channel_model_pkg::*;
  import pat_channel_bench_pkg::*;

  localparam int LAGS = 12;
  localparam int RESET_CYCLES = 16;

  // The signal is the replica delayed by SIGNAL_DELAY samples. With a local delay of LOCAL_DELAY
  // in the models, the peak falls on lag (SIGNAL_DELAY - LOCAL_DELAY) / S, which tells S apart.
  localparam int SIGNAL_DELAY = 18;
  localparam int LOCAL_DELAY = 10;
  localparam longint unsigned CHIP_SEED = 64'h2545_f491_4f6c_dd1d;

  // Kalman filter's latency from unwrap_valid to kf_valid
  localparam int FILTER_CYCLES = 492;

  localparam longint unsigned NO_STROBE = 64'hffff_ffff_ffff_ffff;

  // Run selection and verdict
  string       test_name;
  real         core_period;
  int unsigned errors;
  string       first_error;
  longint unsigned watchdog_cycles;

  // Clock, reset and cycle count
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] cycle = '0;

  // Design ports
  logic [7:0]  smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_epoch = 1'b0;
  logic        code_chip = 1'b0;
  logic        code_load = 1'b0;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic        obs_ready;
  logic        obs_last;
  logic        reg_sel = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [2:0]  mbist_fail;
  logic [7:0]  scan_out;

  // Sample stream, and the sample planned for the next cycle
  bit              streaming;
  logic [7:0]      next_data = '0;
  bit              next_valid;
  bit              next_epoch;
  bit              next_chip;
  longint unsigned stream_start;
  longint unsigned sample_count;
  longint unsigned next_strobe;
  int unsigned     epoch_length;
  int unsigned     strobes;
  longint unsigned strobe_cycles[$];

  // Cycle of the last register write on the ports
  longint unsigned written_at;

  pat_channel_model model;

  // Leave LAGS at its default of 12, because the mutant check builds the channel without parameters
  pat_channel dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .code_chip    (code_chip),
    .code_load    (code_load),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .obs_ready    (obs_ready),
    .obs_last     (obs_last),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .mbist_en     (1'b0),
    .mbist_men    (1'b0),
    .mbist_wen    (1'b0),
    .mbist_ren    (1'b0),
    .mbist_addr   (8'h00),
    .mbist_wdata  (1'b0),
    .mbist_cmp    (1'b0),
    .mbist_expect (1'b0),
    .mbist_clear  (1'b0),
    .mbist_fail   (mbist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  pat_record_port #(
    .LAGS (LAGS)
  ) u_port (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cycle     (cycle),
    .obs_data  (obs_data),
    .obs_valid (obs_valid),
    .obs_last  (obs_last),
    .obs_ready (obs_ready)
  );

  // Reporting

  function automatic void note(input string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (errors <= 40) begin
      $display("[%0d] %s: FAIL: %s", cycle, test_name, text);
    end
  endfunction

  task automatic finish_run();
    if (model != null && model.model_errors != 0) begin
      fail($sformatf("reference model: %s (%0d errors)", model.first_model_error, model.model_errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, errors);
    end
    $finish;
  endtask

  // Clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.1428;
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 64'd1;
  end

  // Pass handshake errors on and keep the watchdog
  always @(negedge core_clk) begin
    while (u_port.errors.size() != 0) begin
      fail(u_port.errors.pop_front());
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict within %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Signal and replica

  function automatic bit replica_chip(input longint unsigned index);
    return mix64(index ^ CHIP_SEED) & 64'd1;
  endfunction

  // I = 5 and Q = 3, negated on a chip of 1, so the wiped sample in sector 0 is (38, 16)
  function automatic logic [7:0] signal_value(input longint unsigned index);
    bit chip;
    chip = (index >= SIGNAL_DELAY) ? replica_chip(index - SIGNAL_DELAY) : 1'b0;
    return chip ? 8'hbd : 8'h53;
  endfunction

  // Give the model the sample on the ports, after the register writes of its cycle, and plan the
  // sample of the next cycle, one in every cycle
  always @(posedge core_clk) begin
    bit strobe;
    if (smp_valid) begin
      model.sample(smp_data, smp_epoch, code_chip, code_load, longint'(cycle));
    end
    if (streaming) begin
      if (sample_count == 0) begin
        stream_start = cycle + 64'd1;
      end
      strobe = (sample_count == next_strobe);
      next_valid = 1'b1;
      next_data = signal_value(sample_count);
      next_epoch = strobe;
      next_chip = replica_chip(sample_count);
      if (strobe) begin
        strobes++;
        strobe_cycles.push_back(cycle + 64'd1);
        next_strobe = sample_count + longint'(epoch_length);
      end
      sample_count++;
    end else begin
      next_valid = 1'b0;
      next_epoch = 1'b0;
    end
  end

  // Drive the sample at the falling edge
  // Every input of the channel changes at the falling edge and is labelled with the cycle that
  // this edge is in. Verilator lets the input registers take a value driven from a task at the
  // rising edge at that same edge, where other simulators take it an edge later.
  always @(negedge core_clk) begin
    smp_valid = next_valid;
    smp_data = next_data;
    smp_epoch = next_epoch;
    code_chip = next_chip;
  end

  // Cycle of the n-th strobe (n = 1 for the first)
  function automatic longint unsigned strobe_cycle(input int unsigned number);
    return strobe_cycles[number - 1];
  endfunction

  // Place the next strobe on the port in a given cycle
  function automatic void strobe_in_cycle(input longint unsigned target);
    next_strobe = target - stream_start;
  endfunction

  // Waits, all returning at a falling edge

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  // Return in cycle target - 1, so that a task driving next acts in target
  task automatic wait_before(input longint unsigned target);
    while (cycle + 64'd1 < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_strobes(input int unsigned count);
    while (strobes < count) begin
      @(negedge core_clk);
    end
  endtask

  // Wait until the current epoch holds a given number of samples
  task automatic wait_position(input int unsigned position);
    wait_before(strobe_cycle(strobes) + position);
  endtask

  task automatic next_record(input int unsigned timeout, output pat_received record);
    int unsigned waited;
    waited = 0;
    while (u_port.records.size() == 0 && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_port.records.size() == 0) begin
      record = null;
      fail($sformatf("no record within %0d cycles", timeout));
    end else begin
      record = u_port.records.pop_front();
    end
  endtask

  // Register bus

  // Write in the next cycle
  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    @(negedge core_clk);
    reg_sel = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    written_at = cycle;
    model.write_register(address, data, longint'(cycle));
    @(negedge core_clk);
    reg_sel = 1'b0;
    reg_write = 1'b0;
  endtask

  // Data is valid three cycles after the request and held, and it is taken three cycles after that
  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    @(negedge core_clk);
    reg_sel = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge core_clk);
    reg_sel = 1'b0;
    repeat (5) @(negedge core_clk);
    data = reg_rdata;
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
    end
  endtask

  task automatic mem_write(input int memory, input int entry, input logic [63:0] data);
    logic [31:0] control;
    int unsigned polls;
    reg_write_word(CH_MEM_ADDR, {22'h0, 2'(memory), 8'(entry)});
    reg_write_word(CH_MEM_DATA_LO, data[31:0]);
    reg_write_word(CH_MEM_DATA_HI, data[63:32]);
    reg_write_word(CH_MEM_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read_word(CH_MEM_CTRL, control);
      polls++;
    end while (control[31] && polls < 32);
    if (control[31]) begin
      fail($sformatf("memory %0d entry %0d: write still busy after %0d polls", memory, entry, polls));
    end
    model.write_memory(memory, 8'(entry), data);
  endtask

  // Model entries with a constant local delay and a constant phase
  task automatic write_entries(input int first, input int count, input int delay_samples);
    for (int k = first; k < first + count; k++) begin
      mem_write(DELAY_MEMORY, k % 256, {32'h0, 16'(delay_samples), 16'h0000});
      mem_write(PHASE_MEMORY, k % 256, 64'h0);
    end
  endtask

  // Setup

  task automatic reset_channel();
    core_rst_n = 1'b0;
    streaming = 1'b0;
    sample_count = 0;
    next_strobe = NO_STROBE;
    strobes = 0;
    model = new(0, LAGS);
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Reset, stream with no strobe, and set the registers that every run needs
  task automatic prepare(input int unsigned samples_per_epoch);
    logic [63:0] recip;
    reset_channel();
    streaming = 1'b1;
    epoch_length = samples_per_epoch;
    recip = ((64'd1 << 42) + 64'(samples_per_epoch / 2)) / 64'(samples_per_epoch);
    reg_write_word(CH_RECIP, recip[31:0]);
    reg_write_word(CH_KF_Q0, 32'd16);
    reg_write_word(CH_KF_Q1, 32'd16);
    reg_write_word(CH_KF_Q2, 32'd16);
    reg_write_word(CH_KF_R, 32'd256);
  endtask

  // Enable tracking with the first strobe 200 cycles later
  task automatic start_tracking(input logic [31:0] control);
    reg_write_word(CH_CTRL, control | CTRL_ENABLE);
    strobe_in_cycle(cycle + 64'd200);
  endtask

  // Record checks

  // Compare with the model's record of the same epoch, passing over those that were dropped
  function automatic void check_model(input pat_received got, input bit lost, input logic [15:0] count);
    pat_record expected;
    logic [63:0] word;
    int unsigned mismatches;
    while (model.records.size() != 0 && model.records[0].epoch != got.index()) begin
      void'(model.records.pop_front());
    end
    if (model.records.size() == 0) begin
      fail($sformatf("record of epoch %0d that the model never made", got.index()));
      return;
    end
    expected = model.records.pop_front();
    mismatches = 0;
    foreach (got.words[w]) begin
      word = expected.words[w];
      if (w == 0) begin
        word[61] = lost;
        word[55:40] = count;
      end
      if (got.words[w] != word) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("record of epoch %0d word %0d is %016h, expected %016h", got.index(), w, got.words[w], word));
        end
      end
    end
  endfunction

  function automatic void check_peak(input pat_received got, input int lag, input bit underrun);
    if (got.peak_lag() != lag) begin
      fail($sformatf("record of epoch %0d has its peak on lag %0d, expected lag %0d", got.index(), got.peak_lag(), lag));
    end
    if (got.underrun() != underrun) begin
      fail($sformatf("record of epoch %0d has model_underrun %0d, expected %0d", got.index(), got.underrun(),
                     underrun));
    end
  endfunction

  // Take records until one of the expected epoch arrives, failing for each epoch passed over
  task automatic expect_record(input logic [8:0] epoch, input int unsigned timeout, output pat_received record);
    next_record(timeout, record);
    if (record != null && record.index() != epoch) begin
      fail($sformatf("expected the record of epoch %0d, got that of epoch %0d", epoch, record.index()));
    end
  endtask

`include "pat_channel_tests.svh"

  // Run selection
  initial begin
    errors = 0;
    first_error = "";
    watchdog_cycles = 64'd2_000_000;
    core_rst_n = 1'b0;
    streaming = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "record_replace";
    end
    note("start");
    case (test_name)
      "record_replace": test_record_replace();
      "spacing_underrun": test_spacing_underrun();
      "ring_dry": test_ring_dry();
      "filter_reset": test_filter_reset();
      "dry_write": test_dry_write();
      "epoch0_rate": test_epoch0_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note("done");
    finish_run();
  end

endmodule
