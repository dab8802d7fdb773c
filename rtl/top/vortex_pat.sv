// Vortex-PAT top level

module vortex_pat (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        tck,
  input  logic        trst_n,

  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_epoch,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  // The MBIST controller also samples the core reset, to lower the buffers' bist_en one edge late.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_early_n;
  logic core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic apb_rst_sync_n;
  logic [3:0] ch_rst_n;
  logic tap_rst_sync_n;

  // Sample fan-out
  logic            sample_valid;
  logic            sample_epoch;
  logic [15:0]     epoch_count;
  logic [15:0]     epoch_count_next;
  logic [15:0]     epoch_count_after;
  logic [3:0]      code_chip;
  logic [3:0]      code_load;
  logic [3:0][7:0] ch_smp_data;
  logic [3:0]      ch_smp_valid;
  logic [3:0]      ch_smp_epoch;
  logic [3:0]      ch_code_chip;
  logic [3:0]      ch_code_load;

  // Register bus
  logic             core_ready;
  logic             bus_req;
  logic             bus_write;
  logic [9:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic             bus_done;
  logic [31:0]      bus_rdata;
  logic [3:0]       ch_reg_sel;
  logic [3:0]       ch_reg_write;
  logic [3:0][5:0]  ch_reg_addr;
  logic [3:0][31:0] ch_reg_wdata;
  logic [3:0][31:0] ch_reg_rdata;
  logic [3:0]       gen_write;
  logic [2:0]       gen_index;
  logic [31:0]      gen_wdata;
  logic [3:0][31:0] gen_rdata;

  // Observable records and buffers
  logic [3:0][63:0] ch_obs_data;
  logic [3:0]       ch_obs_valid;
  logic [3:0]       ch_obs_last;
  logic [3:0]       ch_obs_ready;
  logic             packer_enable;
  logic             packer_busy;
  logic [3:0]       record_lost_set;
  logic [1:0]       buf_men;
  logic [1:0]       buf_wen;
  logic [1:0]       buf_ren;
  logic [1:0][7:0]  buf_addr;
  logic [63:0]      buf_wdata;
  logic [1:0][63:0] buf_rdata;

  // MBIST
  logic             mbist_run;
  logic             mbist_hold;
  logic             mbist_running;
  logic             mbist_done;
  logic [13:0]      mbist_fail;
  logic [3:0]       ch_mbist_en;
  logic [3:0]       ch_mbist_men;
  logic [3:0]       ch_mbist_wen;
  logic [3:0]       ch_mbist_ren;
  logic [3:0][7:0]  ch_mbist_addr;
  logic [3:0]       ch_mbist_wdata;
  logic [3:0]       ch_mbist_cmp;
  logic [3:0]       ch_mbist_expect;
  logic [3:0]       ch_mbist_clear;
  logic [3:0][2:0]  ch_mbist_fail;
  logic             buf_bist_en;
  logic             buf_bist_men;
  logic             buf_bist_wen;
  logic             buf_bist_ren;
  logic [7:0]       buf_bist_addr;
  logic             buf_bist_wdata;

  // Scan chains through the channels
  // The end of the chains is left open until the flow stitches the top segment and its tail flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][7:0]  chain;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize each domain's reset
  pat_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_early_n)
  );

  // Release the top's core logic two edges later, in the same cycle as the channels, whose reset
  // passes a synchronizer of the top's and then their own. A channel still in reset would miss the
  // first code chips.
  pat_reset_sync u_core_reset_align (
    .clk       (core_clk),
    .rst_n_in  (core_rst_early_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  pat_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  pat_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_sync_n)
  );

  // Release the core reset to each channel from a synchronizer of its own, so that every channel
  // input leaves a register of the top within the channel's input budget
  pat_reset_sync u_ch0_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_n[0])
  );

  pat_reset_sync u_ch1_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_n[1])
  );

  pat_reset_sync u_ch2_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_n[2])
  );

  pat_reset_sync u_ch3_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_n[3])
  );

  // Take and fan out the samples
  pat_sample_input u_sample_input (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_epoch         (smp_epoch),
    .smp_ready         (smp_ready),
    .sample_valid      (sample_valid),
    .sample_epoch      (sample_epoch),
    .epoch_count       (epoch_count),
    .epoch_count_next  (epoch_count_next),
    .epoch_count_after (epoch_count_after),
    .code_chip         (code_chip),
    .code_load         (code_load),
    .ch_smp_data       (ch_smp_data),
    .ch_smp_valid      (ch_smp_valid),
    .ch_smp_epoch      (ch_smp_epoch),
    .ch_code_chip      (ch_code_chip),
    .ch_code_load      (ch_code_load)
  );

  // Generate one replica code per channel
  for (genvar k = 0; k < 4; k++) begin : gen_code
    pat_code_gen u_code_gen (
      .clk               (core_clk),
      .rst_n             (core_rst_sync_n),
      .reg_write         (gen_write[k]),
      .reg_index         (gen_index),
      .reg_wdata         (gen_wdata),
      .reg_rdata         (gen_rdata[k]),
      .sample_valid      (sample_valid),
      .sample_epoch      (sample_epoch),
      .epoch_count_next  (epoch_count_next),
      .epoch_count_after (epoch_count_after),
      .code_chip         (code_chip[k]),
      .code_load         (code_load[k])
    );
  end

  // Bridge APB to the core
  pat_apb_slave u_apb_slave (
    .pclk       (pclk),
    .prst_n     (apb_rst_sync_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .core_ready (core_ready),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata)
  );

  // Decode the top registers and the channel buses
  pat_top_regs u_top_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_done        (bus_done),
    .bus_rdata       (bus_rdata),
    .ch_reg_sel      (ch_reg_sel),
    .ch_reg_write    (ch_reg_write),
    .ch_reg_addr     (ch_reg_addr),
    .ch_reg_wdata    (ch_reg_wdata),
    .ch_reg_rdata    (ch_reg_rdata),
    .gen_write       (gen_write),
    .gen_index       (gen_index),
    .gen_wdata       (gen_wdata),
    .gen_rdata       (gen_rdata),
    .packer_enable   (packer_enable),
    .record_lost_set (record_lost_set),
    .packer_busy     (packer_busy),
    .epoch_count     (epoch_count),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // Pack the records into the stream
  pat_packer u_packer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .enable          (packer_enable),
    .mbist_hold      (mbist_hold),
    .obs_data        (ch_obs_data),
    .obs_valid       (ch_obs_valid),
    .obs_last        (ch_obs_last),
    .obs_ready       (ch_obs_ready),
    .buf_men         (buf_men),
    .buf_wen         (buf_wen),
    .buf_ren         (buf_ren),
    .buf_addr        (buf_addr),
    .buf_wdata       (buf_wdata),
    .buf_rdata       (buf_rdata),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .record_lost_set (record_lost_set),
    .busy            (packer_busy)
  );

  // Ping-pong buffers
  pat_sram_256x64 u_buffer0 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .men        (buf_men[0]),
    .wen        (buf_wen[0]),
    .ren        (buf_ren[0]),
    .addr       (buf_addr[0]),
    .wdata      (buf_wdata),
    .rdata      (buf_rdata[0]),
    .bist_en    (buf_bist_en),
    .bist_men   (buf_bist_men),
    .bist_wen   (buf_bist_wen),
    .bist_ren   (buf_bist_ren),
    .bist_addr  (buf_bist_addr),
    .bist_wdata ({64{buf_bist_wdata}})
  );

  pat_sram_256x64 u_buffer1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .men        (buf_men[1]),
    .wen        (buf_wen[1]),
    .ren        (buf_ren[1]),
    .addr       (buf_addr[1]),
    .wdata      (buf_wdata),
    .rdata      (buf_rdata[1]),
    .bist_en    (buf_bist_en),
    .bist_men   (buf_bist_men),
    .bist_wen   (buf_bist_wen),
    .bist_ren   (buf_bist_ren),
    .bist_addr  (buf_bist_addr),
    .bist_wdata ({64{buf_bist_wdata}})
  );

  // Run March C- over the groups
  pat_mbist_ctrl u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .run             (mbist_run),
    .ch_mbist_en     (ch_mbist_en),
    .ch_mbist_men    (ch_mbist_men),
    .ch_mbist_wen    (ch_mbist_wen),
    .ch_mbist_ren    (ch_mbist_ren),
    .ch_mbist_addr   (ch_mbist_addr),
    .ch_mbist_wdata  (ch_mbist_wdata),
    .ch_mbist_cmp    (ch_mbist_cmp),
    .ch_mbist_expect (ch_mbist_expect),
    .ch_mbist_clear  (ch_mbist_clear),
    .ch_mbist_fail   (ch_mbist_fail),
    .buf_bist_en     (buf_bist_en),
    .buf_bist_men    (buf_bist_men),
    .buf_bist_wen    (buf_bist_wen),
    .buf_bist_ren    (buf_bist_ren),
    .buf_bist_addr   (buf_bist_addr),
    .buf_bist_wdata  (buf_bist_wdata),
    .buf_rdata       (buf_rdata),
    .hold            (mbist_hold),
    .running         (mbist_running),
    .done            (mbist_done),
    .fail            (mbist_fail)
  );

  // Test access port
  pat_tap u_tap (
    .tck           (tck),
    .rst_n         (tap_rst_sync_n),
    .test_mode     (test_mode),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .run           (mbist_run),
    .core_ready    (core_ready),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Channels
  assign chain[0] = scan_in;

  pat_channel u_ch0 (
    .core_clk     (core_clk),
    .core_rst_n   (ch_rst_n[0]),
    .smp_data     (ch_smp_data[0]),
    .smp_valid    (ch_smp_valid[0]),
    .smp_epoch    (ch_smp_epoch[0]),
    .code_chip    (ch_code_chip[0]),
    .code_load    (ch_code_load[0]),
    .obs_data     (ch_obs_data[0]),
    .obs_valid    (ch_obs_valid[0]),
    .obs_ready    (ch_obs_ready[0]),
    .obs_last     (ch_obs_last[0]),
    .reg_sel      (ch_reg_sel[0]),
    .reg_write    (ch_reg_write[0]),
    .reg_addr     (ch_reg_addr[0]),
    .reg_wdata    (ch_reg_wdata[0]),
    .reg_rdata    (ch_reg_rdata[0]),
    .mbist_en     (ch_mbist_en[0]),
    .mbist_men    (ch_mbist_men[0]),
    .mbist_wen    (ch_mbist_wen[0]),
    .mbist_ren    (ch_mbist_ren[0]),
    .mbist_addr   (ch_mbist_addr[0]),
    .mbist_wdata  (ch_mbist_wdata[0]),
    .mbist_cmp    (ch_mbist_cmp[0]),
    .mbist_expect (ch_mbist_expect[0]),
    .mbist_clear  (ch_mbist_clear[0]),
    .mbist_fail   (ch_mbist_fail[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[0]),
    .scan_out     (chain[1])
  );

  pat_channel u_ch1 (
    .core_clk     (core_clk),
    .core_rst_n   (ch_rst_n[1]),
    .smp_data     (ch_smp_data[1]),
    .smp_valid    (ch_smp_valid[1]),
    .smp_epoch    (ch_smp_epoch[1]),
    .code_chip    (ch_code_chip[1]),
    .code_load    (ch_code_load[1]),
    .obs_data     (ch_obs_data[1]),
    .obs_valid    (ch_obs_valid[1]),
    .obs_ready    (ch_obs_ready[1]),
    .obs_last     (ch_obs_last[1]),
    .reg_sel      (ch_reg_sel[1]),
    .reg_write    (ch_reg_write[1]),
    .reg_addr     (ch_reg_addr[1]),
    .reg_wdata    (ch_reg_wdata[1]),
    .reg_rdata    (ch_reg_rdata[1]),
    .mbist_en     (ch_mbist_en[1]),
    .mbist_men    (ch_mbist_men[1]),
    .mbist_wen    (ch_mbist_wen[1]),
    .mbist_ren    (ch_mbist_ren[1]),
    .mbist_addr   (ch_mbist_addr[1]),
    .mbist_wdata  (ch_mbist_wdata[1]),
    .mbist_cmp    (ch_mbist_cmp[1]),
    .mbist_expect (ch_mbist_expect[1]),
    .mbist_clear  (ch_mbist_clear[1]),
    .mbist_fail   (ch_mbist_fail[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[1]),
    .scan_out     (chain[2])
  );

  pat_channel u_ch2 (
    .core_clk     (core_clk),
    .core_rst_n   (ch_rst_n[2]),
    .smp_data     (ch_smp_data[2]),
    .smp_valid    (ch_smp_valid[2]),
    .smp_epoch    (ch_smp_epoch[2]),
    .code_chip    (ch_code_chip[2]),
    .code_load    (ch_code_load[2]),
    .obs_data     (ch_obs_data[2]),
    .obs_valid    (ch_obs_valid[2]),
    .obs_ready    (ch_obs_ready[2]),
    .obs_last     (ch_obs_last[2]),
    .reg_sel      (ch_reg_sel[2]),
    .reg_write    (ch_reg_write[2]),
    .reg_addr     (ch_reg_addr[2]),
    .reg_wdata    (ch_reg_wdata[2]),
    .reg_rdata    (ch_reg_rdata[2]),
    .mbist_en     (ch_mbist_en[2]),
    .mbist_men    (ch_mbist_men[2]),
    .mbist_wen    (ch_mbist_wen[2]),
    .mbist_ren    (ch_mbist_ren[2]),
    .mbist_addr   (ch_mbist_addr[2]),
    .mbist_wdata  (ch_mbist_wdata[2]),
    .mbist_cmp    (ch_mbist_cmp[2]),
    .mbist_expect (ch_mbist_expect[2]),
    .mbist_clear  (ch_mbist_clear[2]),
    .mbist_fail   (ch_mbist_fail[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[2]),
    .scan_out     (chain[3])
  );

  pat_channel u_ch3 (
    .core_clk     (core_clk),
    .core_rst_n   (ch_rst_n[3]),
    .smp_data     (ch_smp_data[3]),
    .smp_valid    (ch_smp_valid[3]),
    .smp_epoch    (ch_smp_epoch[3]),
    .code_chip    (ch_code_chip[3]),
    .code_load    (ch_code_load[3]),
    .obs_data     (ch_obs_data[3]),
    .obs_valid    (ch_obs_valid[3]),
    .obs_ready    (ch_obs_ready[3]),
    .obs_last     (ch_obs_last[3]),
    .reg_sel      (ch_reg_sel[3]),
    .reg_write    (ch_reg_write[3]),
    .reg_addr     (ch_reg_addr[3]),
    .reg_wdata    (ch_reg_wdata[3]),
    .reg_rdata    (ch_reg_rdata[3]),
    .mbist_en     (ch_mbist_en[3]),
    .mbist_men    (ch_mbist_men[3]),
    .mbist_wen    (ch_mbist_wen[3]),
    .mbist_ren    (ch_mbist_ren[3]),
    .mbist_addr   (ch_mbist_addr[3]),
    .mbist_wdata  (ch_mbist_wdata[3]),
    .mbist_cmp    (ch_mbist_cmp[3]),
    .mbist_expect (ch_mbist_expect[3]),
    .mbist_clear  (ch_mbist_clear[3]),
    .mbist_fail   (ch_mbist_fail[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[3]),
    .scan_out     (chain[4])
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
