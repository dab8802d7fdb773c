// Tracking channel partition

module pat_channel #(
  parameter int LAGS = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic        code_chip,
  input  logic        code_load,
  output logic [63:0] obs_data,
  output logic        obs_valid,
  input  logic        obs_ready,
  output logic        obs_last,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_wdata,
  input  logic        mbist_cmp,
  input  logic        mbist_expect,
  input  logic        mbist_clear,
  output logic [2:0]  mbist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  // The flow joins the scan inputs to the chains it stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic rst_n;

  // Port registers
  logic [7:0]  smp_data_q;
  logic        smp_valid_q;
  logic        smp_epoch_q;
  logic        code_chip_q;
  logic        code_load_q;
  logic        obs_ready_q;
  logic        reg_sel_q;
  logic        reg_write_q;
  logic [5:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        mbist_en_q;
  logic        mbist_men_q;
  logic        mbist_wen_q;
  logic        mbist_ren_q;
  logic [7:0]  mbist_addr_q;
  logic        mbist_wdata_q;
  logic        mbist_cmp_q;
  logic        mbist_expect_q;
  logic        mbist_clear_q;
  logic        code_load_start;
  logic [31:0] bank_rdata;
  logic [2:0]  collar_fail;

  // Configuration
  logic        enable;
  logic [2:0]  lag_spacing_m1;
  logic        kf_reset;
  logic        unwrap_reset;
  logic [16:0] epoch_limit;
  logic [31:0] recip;
  logic [24:0] mag_threshold;
  logic [11:0] slip_threshold;
  logic [8:0]  model_wr_idx;
  logic        model_written;
  logic [15:0] offset_next;
  logic [15:0] offset_active;
  logic [30:0] kf_q0;
  logic [30:0] kf_q1;
  logic [30:0] kf_q2;
  logic [30:0] kf_r;

  // Epoch control
  logic        sample_valid;
  logic        sample_active;
  logic [7:0]  sample_data;
  logic        sample_chip;
  logic        epoch_start;
  logic        epoch_close;
  logic        session_start;
  logic        missing_strobe;
  logic [8:0]  epoch_index;
  logic [8:0]  closed_index;
  logic [16:0] epoch_samples;
  logic        closed_by_limit;

  // Steering
  logic        dm_req;
  logic [7:0]  dm_addr;
  logic [31:0] dm_rdata;
  logic        pm_req;
  logic [7:0]  pm_addr;
  logic [63:0] pm_rdata;
  logic [31:0] carr_phase0;
  logic [31:0] carr_freq;
  logic [31:0] code_delay0;
  logic [31:0] code_rate;
  logic        steer_valid;
  logic        model_underrun;
  logic        window_error;
  logic        nco_load;

  // Carrier, wipe-off and code
  logic [4:0]      carr_sector;
  logic [31:0]     carr_phase;
  logic [31:0]     carr_phase_end;
  logic            wiped_start;
  logic            wiped_close;
  logic [7:0]      wiped_i;
  logic [7:0]      wiped_q;
  logic [LAGS-1:0] lag_chip;

  // Dump, peak and phase
  logic        dump_valid;
  logic [4:0]  read_lag;
  logic [23:0] read_i;
  logic [23:0] read_q;
  logic        wave_we;
  logic [7:0]  wave_addr;
  logic [47:0] wave_wdata;
  logic        peak_valid;
  logic [4:0]  peak_lag;
  logic [23:0] peak_i;
  logic [23:0] peak_q;
  logic [24:0] peak_mag;
  logic [7:0]  wave_base;
  logic        cordic_valid;
  logic [11:0] cordic_phase;
  logic [24:0] cordic_mag;
  logic        unwrap_valid;
  logic [23:0] unwrap_phase;
  logic        weak_epoch;
  logic        slip;

  // Kalman filter
  logic        kf_valid;
  logic [31:0] kf_phase;
  logic [31:0] kf_freq;
  logic [31:0] kf_rate;
  logic [31:0] kf_innov;

  // Record stream
  logic [15:0] loss_count;
  logic        loss_clear;
  logic        event_record_lost;
  logic        record_req;
  logic [7:0]  record_addr;
  logic        record_gnt;
  logic [4:0]  held_peak_lag;
  logic [11:0] held_cordic_phase;
  logic [24:0] held_cordic_mag;
  logic [23:0] held_unwrap_phase;
  logic [31:0] held_carr_phase;
  logic [31:0] held_kf_phase;
  logic [31:0] held_kf_freq;
  logic [31:0] held_kf_rate;
  logic [31:0] held_kf_innov;
  logic [8:0]  held_epoch_index;
  logic [16:0] held_epoch_samples;

  // Software memory access
  logic        sw_req;
  logic        sw_write;
  logic [1:0]  sw_mem;
  logic [7:0]  sw_addr;
  logic [63:0] sw_wdata;
  logic        sw_gnt;

  // SRAM ports
  logic        func_block;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_wdata;
  logic        delay_men;
  logic        delay_wen;
  logic        delay_ren;
  logic [7:0]  delay_addr;
  logic [31:0] delay_wdata;
  logic [31:0] delay_rdata;
  logic        phase_men;
  logic        phase_wen;
  logic        phase_ren;
  logic [7:0]  phase_addr;
  logic [63:0] phase_wdata;
  logic [63:0] phase_rdata;
  logic        wave_men;
  logic        wave_wen;
  logic        wave_ren;
  logic [7:0]  wave_sram_addr;
  logic [47:0] wave_sram_wdata;
  logic [47:0] wave_rdata;

  // Synchronize the reset
  pat_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Register the inputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data_q     <= '0;
      smp_valid_q    <= 1'b0;
      smp_epoch_q    <= 1'b0;
      code_chip_q    <= 1'b0;
      code_load_q    <= 1'b0;
      obs_ready_q    <= 1'b0;
      reg_sel_q      <= 1'b0;
      reg_write_q    <= 1'b0;
      reg_addr_q     <= '0;
      reg_wdata_q    <= '0;
      mbist_en_q     <= 1'b0;
      mbist_men_q    <= 1'b0;
      mbist_wen_q    <= 1'b0;
      mbist_ren_q    <= 1'b0;
      mbist_addr_q   <= '0;
      mbist_wdata_q  <= 1'b0;
      mbist_cmp_q    <= 1'b0;
      mbist_expect_q <= 1'b0;
      mbist_clear_q  <= 1'b0;
    end else begin
      smp_data_q     <= smp_data;
      smp_valid_q    <= smp_valid;
      smp_epoch_q    <= smp_epoch;
      code_chip_q    <= code_chip;
      code_load_q    <= code_load;
      obs_ready_q    <= obs_ready;
      reg_sel_q      <= reg_sel;
      reg_write_q    <= reg_write;
      reg_addr_q     <= reg_addr;
      reg_wdata_q    <= reg_wdata;
      mbist_en_q     <= mbist_en;
      mbist_men_q    <= mbist_men;
      mbist_wen_q    <= mbist_wen;
      mbist_ren_q    <= mbist_ren;
      mbist_addr_q   <= mbist_addr;
      mbist_wdata_q  <= mbist_wdata;
      mbist_cmp_q    <= mbist_cmp;
      mbist_expect_q <= mbist_expect;
      mbist_clear_q  <= mbist_clear;
    end
  end

  // Register the outputs that no unit drives from a register of its own
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata  <= '0;
      mbist_fail <= '0;
    end else begin
      reg_rdata  <= bank_rdata;
      mbist_fail <= collar_fail;
    end
  end

  // Align code_load with the epoch start of its sample
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_load_start <= 1'b0;
    end else begin
      code_load_start <= code_load_q && smp_valid_q && smp_epoch_q;
    end
  end

  // Chains are stitched in the flow
  assign scan_out = '0;

  pat_channel_regs u_regs (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .reg_sel              (reg_sel_q),
    .reg_write            (reg_write_q),
    .reg_addr             (reg_addr_q),
    .reg_wdata            (reg_wdata_q),
    .reg_rdata            (bank_rdata),
    .enable               (enable),
    .lag_spacing_m1       (lag_spacing_m1),
    .kf_reset             (kf_reset),
    .unwrap_reset         (unwrap_reset),
    .epoch_limit          (epoch_limit),
    .recip                (recip),
    .mag_threshold        (mag_threshold),
    .slip_threshold       (slip_threshold),
    .model_wr_idx         (model_wr_idx),
    .model_written        (model_written),
    .offset_next          (offset_next),
    .kf_q0                (kf_q0),
    .kf_q1                (kf_q1),
    .kf_q2                (kf_q2),
    .kf_r                 (kf_r),
    .event_model_underrun (model_underrun),
    .event_missing_strobe (missing_strobe),
    .event_cycle_slip     (unwrap_valid && slip),
    .event_window_error   (window_error),
    .event_record_lost    (event_record_lost),
    .weak_epoch           (weak_epoch),
    .epoch_index          (epoch_index),
    .offset_active        (offset_active),
    .loss_count           (loss_count),
    .loss_clear           (loss_clear),
    .held_peak_lag        (held_peak_lag),
    .held_cordic_phase    (held_cordic_phase),
    .held_cordic_mag      (held_cordic_mag),
    .held_unwrap_phase    (held_unwrap_phase),
    .held_carr_phase      (held_carr_phase),
    .held_kf_phase        (held_kf_phase),
    .held_kf_freq         (held_kf_freq),
    .held_kf_rate         (held_kf_rate),
    .held_kf_innov        (held_kf_innov),
    .held_epoch_index     (held_epoch_index),
    .held_epoch_samples   (held_epoch_samples),
    .sw_req               (sw_req),
    .sw_write             (sw_write),
    .sw_mem               (sw_mem),
    .sw_addr              (sw_addr),
    .sw_wdata             (sw_wdata),
    .sw_gnt               (sw_gnt),
    .delay_rdata          (delay_rdata),
    .phase_rdata          (phase_rdata),
    .wave_rdata           (wave_rdata)
  );

  pat_epoch_ctrl u_epoch_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .epoch_limit     (epoch_limit),
    .smp_valid       (smp_valid_q),
    .smp_epoch       (smp_epoch_q),
    .smp_data        (smp_data_q),
    .code_chip       (code_chip_q),
    .sample_valid    (sample_valid),
    .sample_active   (sample_active),
    .sample_data     (sample_data),
    .sample_chip     (sample_chip),
    .epoch_start     (epoch_start),
    .epoch_close     (epoch_close),
    .session_start   (session_start),
    .missing_strobe  (missing_strobe),
    .epoch_index     (epoch_index),
    .closed_index    (closed_index),
    .epoch_samples   (epoch_samples),
    .closed_by_limit (closed_by_limit)
  );

  pat_steering u_steering (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .epoch_start    (epoch_start),
    .epoch_index    (epoch_index),
    .code_load      (code_load_start),
    .recip          (recip),
    .model_wr_idx   (model_wr_idx),
    .model_written  (model_written),
    .offset_next    (offset_next),
    .offset_active  (offset_active),
    .dm_req         (dm_req),
    .dm_addr        (dm_addr),
    .dm_rdata       (dm_rdata),
    .pm_req         (pm_req),
    .pm_addr        (pm_addr),
    .pm_rdata       (pm_rdata),
    .carr_phase0    (carr_phase0),
    .carr_freq      (carr_freq),
    .code_delay0    (code_delay0),
    .code_rate      (code_rate),
    .steer_valid    (steer_valid),
    .model_underrun (model_underrun),
    .window_error   (window_error)
  );

  // Load the NCOs only with settings that are ready
  // Without ready settings (first epoch of a session, underrun) both NCOs run on.
  assign nco_load = epoch_start && steer_valid;

  pat_carrier_nco u_carrier_nco (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sample_active  (sample_active),
    .epoch_start    (nco_load),
    .epoch_close    (epoch_close),
    .carr_phase0    (carr_phase0),
    .carr_freq      (carr_freq),
    .carr_sector    (carr_sector),
    .carr_phase     (carr_phase),
    .carr_phase_end (carr_phase_end)
  );

  pat_wipeoff u_wipeoff (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .sample_active (sample_active),
    .epoch_start   (epoch_start),
    .epoch_close   (epoch_close),
    .sample_data   (sample_data),
    .carr_sector   (carr_sector),
    .wiped_start   (wiped_start),
    .wiped_close   (wiped_close),
    .wiped_i       (wiped_i),
    .wiped_q       (wiped_q)
  );

  pat_code_delay #(
    .LAGS (LAGS)
  ) u_code_delay (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_active  (sample_active),
    .epoch_start    (epoch_start),
    .nco_load       (nco_load),
    .sample_chip    (sample_chip),
    .lag_spacing_m1 (lag_spacing_m1),
    .code_delay0    (code_delay0),
    .code_rate      (code_rate),
    .lag_chip       (lag_chip)
  );

  pat_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wiped_start (wiped_start),
    .wiped_close (wiped_close),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .lag_chip    (lag_chip),
    .read_lag    (read_lag),
    .dump_valid  (dump_valid),
    .read_i      (read_i),
    .read_q      (read_q)
  );

  pat_dump_peak #(
    .LAGS (LAGS)
  ) u_dump_peak (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .session_start (session_start),
    .dump_valid    (dump_valid),
    .read_lag      (read_lag),
    .read_i        (read_i),
    .read_q        (read_q),
    .wave_we       (wave_we),
    .wave_addr     (wave_addr),
    .wave_wdata    (wave_wdata),
    .peak_valid    (peak_valid),
    .peak_lag      (peak_lag),
    .peak_i        (peak_i),
    .peak_q        (peak_q),
    .peak_mag      (peak_mag),
    .wave_base     (wave_base)
  );

  pat_cordic u_cordic (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .peak_valid   (peak_valid),
    .peak_i       (peak_i),
    .peak_q       (peak_q),
    .cordic_valid (cordic_valid),
    .cordic_phase (cordic_phase),
    .cordic_mag   (cordic_mag)
  );

  pat_unwrap u_unwrap (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .unwrap_reset   (unwrap_reset),
    .session_start  (session_start),
    .mag_threshold  (mag_threshold),
    .slip_threshold (slip_threshold),
    .cordic_valid   (cordic_valid),
    .cordic_phase   (cordic_phase),
    .cordic_mag     (cordic_mag),
    .unwrap_valid   (unwrap_valid),
    .unwrap_phase   (unwrap_phase),
    .weak_epoch     (weak_epoch),
    .slip           (slip)
  );

  pat_kalman u_kalman (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kf_reset      (kf_reset),
    .session_start (session_start),
    .unwrap_valid  (unwrap_valid),
    .unwrap_phase  (unwrap_phase),
    .unwrap_weak   (weak_epoch),
    .kf_q0         (kf_q0),
    .kf_q1         (kf_q1),
    .kf_q2         (kf_q2),
    .kf_r          (kf_r),
    .kf_valid      (kf_valid),
    .kf_phase      (kf_phase),
    .kf_freq       (kf_freq),
    .kf_rate       (kf_rate),
    .kf_innov      (kf_innov)
  );

  pat_obs_stream #(
    .LAGS (LAGS)
  ) u_obs_stream (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .kf_valid            (kf_valid),
    .kf_phase            (kf_phase),
    .kf_freq             (kf_freq),
    .kf_rate             (kf_rate),
    .kf_innov            (kf_innov),
    .peak_lag            (peak_lag),
    .cordic_phase        (cordic_phase),
    .cordic_mag          (cordic_mag),
    .unwrap_phase        (unwrap_phase),
    .carr_phase_end      (carr_phase_end),
    .closed_index        (closed_index),
    .epoch_samples       (epoch_samples),
    .wave_base           (wave_base),
    .epoch_start         (epoch_start),
    .epoch_close         (epoch_close),
    .model_underrun      (model_underrun),
    .window_error        (window_error),
    .flag_weak           (weak_epoch),
    .flag_slip           (slip),
    .flag_missing_strobe (closed_by_limit),
    .loss_clear          (loss_clear),
    .loss_count          (loss_count),
    .event_record_lost   (event_record_lost),
    .record_req          (record_req),
    .record_addr         (record_addr),
    .record_gnt          (record_gnt),
    .wave_rdata          (wave_rdata),
    .obs_ready           (obs_ready_q),
    .obs_data            (obs_data),
    .obs_valid           (obs_valid),
    .obs_last            (obs_last),
    .held_peak_lag       (held_peak_lag),
    .held_cordic_phase   (held_cordic_phase),
    .held_cordic_mag     (held_cordic_mag),
    .held_unwrap_phase   (held_unwrap_phase),
    .held_carr_phase     (held_carr_phase),
    .held_kf_phase       (held_kf_phase),
    .held_kf_freq        (held_kf_freq),
    .held_kf_rate        (held_kf_rate),
    .held_kf_innov       (held_kf_innov),
    .held_epoch_index    (held_epoch_index),
    .held_epoch_samples  (held_epoch_samples)
  );

  pat_mbist_collar u_mbist_collar (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en_q),
    .mbist_men    (mbist_men_q),
    .mbist_wen    (mbist_wen_q),
    .mbist_ren    (mbist_ren_q),
    .mbist_addr   (mbist_addr_q),
    .mbist_wdata  (mbist_wdata_q),
    .mbist_cmp    (mbist_cmp_q),
    .mbist_expect (mbist_expect_q),
    .mbist_clear  (mbist_clear_q),
    .func_block   (func_block),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .delay_rdata  (delay_rdata),
    .phase_rdata  (phase_rdata),
    .wave_rdata   (wave_rdata),
    .mbist_fail   (collar_fail)
  );

  pat_mem_arbiter u_mem_arbiter (
    .func_block     (func_block),
    .dm_req         (dm_req),
    .dm_addr        (dm_addr),
    .pm_req         (pm_req),
    .pm_addr        (pm_addr),
    .wave_we        (wave_we),
    .wave_addr      (wave_addr),
    .wave_wdata     (wave_wdata),
    .record_req     (record_req),
    .record_addr    (record_addr),
    .record_gnt     (record_gnt),
    .sw_req         (sw_req),
    .sw_write       (sw_write),
    .sw_mem         (sw_mem),
    .sw_addr        (sw_addr),
    .sw_wdata       (sw_wdata),
    .sw_gnt         (sw_gnt),
    .delay_men      (delay_men),
    .delay_wen      (delay_wen),
    .delay_ren      (delay_ren),
    .delay_addr     (delay_addr),
    .delay_wdata    (delay_wdata),
    .phase_men      (phase_men),
    .phase_wen      (phase_wen),
    .phase_ren      (phase_ren),
    .phase_addr     (phase_addr),
    .phase_wdata    (phase_wdata),
    .wave_men       (wave_men),
    .wave_wen       (wave_wen),
    .wave_ren       (wave_ren),
    .wave_addr_out  (wave_sram_addr),
    .wave_wdata_out (wave_sram_wdata)
  );

  assign dm_rdata = delay_rdata;
  assign pm_rdata = phase_rdata;

  pat_sram_256x32 u_delay_model (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (delay_men),
    .wen        (delay_wen),
    .ren        (delay_ren),
    .addr       (delay_addr),
    .wdata      (delay_wdata),
    .rdata      (delay_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_wdata}})
  );

  pat_sram_256x64 u_phase_model (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (phase_men),
    .wen        (phase_wen),
    .ren        (phase_ren),
    .addr       (phase_addr),
    .wdata      (phase_wdata),
    .rdata      (phase_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}})
  );

  pat_sram_256x48 u_waveform (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (wave_men),
    .wen        (wave_wen),
    .ren        (wave_ren),
    .addr       (wave_sram_addr),
    .wdata      (wave_sram_wdata),
    .rdata      (wave_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata ({48{bist_wdata}})
  );

endmodule
