// Channel register bank

module pat_channel_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        enable,
  output logic [2:0]  lag_spacing_m1,
  output logic        kf_reset,
  output logic        unwrap_reset,
  output logic [16:0] epoch_limit,
  output logic [31:0] recip,
  output logic [24:0] mag_threshold,
  output logic [11:0] slip_threshold,
  output logic [8:0]  model_wr_idx,
  output logic        model_written,
  output logic [15:0] offset_next,
  output logic [30:0] kf_q0,
  output logic [30:0] kf_q1,
  output logic [30:0] kf_q2,
  output logic [30:0] kf_r,
  input  logic        event_model_underrun,
  input  logic        event_missing_strobe,
  input  logic        event_cycle_slip,
  input  logic        event_window_error,
  input  logic        event_record_lost,
  input  logic        weak_epoch,
  input  logic [8:0]  epoch_index,
  input  logic [15:0] offset_active,
  input  logic [15:0] loss_count,
  output logic        loss_clear,
  input  logic [4:0]  held_peak_lag,
  input  logic [11:0] held_cordic_phase,
  input  logic [24:0] held_cordic_mag,
  input  logic [23:0] held_unwrap_phase,
  input  logic [31:0] held_carr_phase,
  input  logic [31:0] held_kf_phase,
  input  logic [31:0] held_kf_freq,
  input  logic [31:0] held_kf_rate,
  input  logic [31:0] held_kf_innov,
  input  logic [8:0]  held_epoch_index,
  input  logic [16:0] held_epoch_samples,
  output logic        sw_req,
  output logic        sw_write,
  output logic [1:0]  sw_mem,
  output logic [7:0]  sw_addr,
  output logic [63:0] sw_wdata,
  input  logic        sw_gnt,
  input  logic [31:0] delay_rdata,
  input  logic [63:0] phase_rdata,
  input  logic [47:0] wave_rdata
);

  localparam logic [5:0] ADDR_CTRL           = 6'h00;
  localparam logic [5:0] ADDR_STATUS         = 6'h01;
  localparam logic [5:0] ADDR_EPOCH_LIMIT    = 6'h02;
  localparam logic [5:0] ADDR_RECIP          = 6'h03;
  localparam logic [5:0] ADDR_MAG_THRESHOLD  = 6'h04;
  localparam logic [5:0] ADDR_SLIP_THRESHOLD = 6'h05;
  localparam logic [5:0] ADDR_MODEL_WR_IDX   = 6'h06;
  localparam logic [5:0] ADDR_EPOCH_IDX      = 6'h07;
  localparam logic [5:0] ADDR_OFFSET_NEXT    = 6'h08;
  localparam logic [5:0] ADDR_OFFSET_ACTIVE  = 6'h09;
  localparam logic [5:0] ADDR_LOSS_COUNT     = 6'h0A;
  localparam logic [5:0] ADDR_KF_Q0          = 6'h0C;
  localparam logic [5:0] ADDR_KF_Q1          = 6'h0D;
  localparam logic [5:0] ADDR_KF_Q2          = 6'h0E;
  localparam logic [5:0] ADDR_KF_R           = 6'h0F;
  localparam logic [5:0] ADDR_MEM_ADDR       = 6'h10;
  localparam logic [5:0] ADDR_MEM_CTRL       = 6'h11;
  localparam logic [5:0] ADDR_MEM_DATA_LO    = 6'h12;
  localparam logic [5:0] ADDR_MEM_DATA_HI    = 6'h13;
  localparam logic [5:0] ADDR_OBS_PHASE      = 6'h14;
  localparam logic [5:0] ADDR_OBS_PEAK_MAG   = 6'h15;
  localparam logic [5:0] ADDR_OBS_UNWRAP     = 6'h16;
  localparam logic [5:0] ADDR_OBS_CARR_PHASE = 6'h17;
  localparam logic [5:0] ADDR_OBS_KF_PHASE   = 6'h18;
  localparam logic [5:0] ADDR_OBS_KF_FREQ    = 6'h19;
  localparam logic [5:0] ADDR_OBS_KF_RATE    = 6'h1A;
  localparam logic [5:0] ADDR_OBS_KF_INNOV   = 6'h1B;
  localparam logic [5:0] ADDR_OBS_EPOCH      = 6'h1C;

  localparam logic [16:0] EPOCH_LIMIT_RESET = 17'h10000;

  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic        write_epoch_limit;
  logic        write_recip;
  logic        write_mag_threshold;
  logic        write_offset_next;
  logic        write_kf_q0;
  logic        write_kf_q1;
  logic        write_kf_q2;
  logic        write_kf_r;
  logic        write_mem_addr;
  logic        write_mem_ctrl;
  logic        write_mem_data_lo;
  logic        write_mem_data_hi;

  logic        epoch_limit_clk;
  logic        recip_clk;
  logic        mag_threshold_clk;
  logic        offset_next_clk;
  logic        kf_q0_clk;
  logic        kf_q1_clk;
  logic        kf_q2_clk;
  logic        kf_r_clk;
  logic        mem_wdata_lo_clk;
  logic        mem_wdata_hi_clk;
  logic        read_data_clk;

  logic [31:0] kf_q0_word;
  logic [31:0] kf_q1_word;
  logic [31:0] kf_q2_word;
  logic [31:0] kf_r_word;

  logic [4:0]  status;
  logic [9:0]  mem_addr;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;
  logic [63:0] read_data;
  logic        mem_command;
  logic        mem_write_command;
  logic        busy;
  logic [1:0]  read_pipe;
  logic        read_done;
  logic [63:0] read_word;

  logic        read_pending;
  logic [5:0]  read_addr;
  logic [31:0] read_value;

  // Decode writes
  assign write               = reg_sel && reg_write;
  assign write_ctrl          = write && (reg_addr == ADDR_CTRL);
  assign write_status        = write && (reg_addr == ADDR_STATUS);
  assign write_epoch_limit   = write && (reg_addr == ADDR_EPOCH_LIMIT);
  assign write_recip         = write && (reg_addr == ADDR_RECIP);
  assign write_mag_threshold = write && (reg_addr == ADDR_MAG_THRESHOLD);
  assign write_offset_next   = write && (reg_addr == ADDR_OFFSET_NEXT);
  assign write_kf_q0         = write && (reg_addr == ADDR_KF_Q0);
  assign write_kf_q1         = write && (reg_addr == ADDR_KF_Q1);
  assign write_kf_q2         = write && (reg_addr == ADDR_KF_Q2);
  assign write_kf_r          = write && (reg_addr == ADDR_KF_R);
  assign write_mem_addr      = write && (reg_addr == ADDR_MEM_ADDR);
  assign write_mem_ctrl      = write && (reg_addr == ADDR_MEM_CTRL);
  assign write_mem_data_lo   = write && (reg_addr == ADDR_MEM_DATA_LO);
  assign write_mem_data_hi   = write && (reg_addr == ADDR_MEM_DATA_HI);
  assign loss_clear          = write && (reg_addr == ADDR_LOSS_COUNT);

  // Control and small fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      lag_spacing_m1 <= '0;
      slip_threshold <= 12'h400;
      model_wr_idx   <= '0;
      model_written  <= 1'b0;
      mem_addr       <= '0;
    end else begin
      model_written <= write && (reg_addr == ADDR_MODEL_WR_IDX);
      if (write_ctrl) begin
        enable         <= reg_wdata[0];
        lag_spacing_m1 <= reg_wdata[3:1];
      end
      if (write && (reg_addr == ADDR_SLIP_THRESHOLD)) begin
        slip_threshold <= reg_wdata[11:0];
      end
      if (write && (reg_addr == ADDR_MODEL_WR_IDX)) begin
        model_wr_idx <= reg_wdata[8:0];
      end
      if (write_mem_addr) begin
        mem_addr <= reg_wdata[9:0];
      end
    end
  end

  // Generate the write-one pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_reset     <= 1'b0;
      unwrap_reset <= 1'b0;
    end else begin
      kf_reset     <= write_ctrl && reg_wdata[4];
      unwrap_reset <= write_ctrl && reg_wdata[5];
    end
  end

  // Keep sticky status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~(write_status ? reg_wdata[4:0] : 5'b00000))
              | {event_record_lost, event_window_error, event_cycle_slip,
                 event_missing_strobe, event_model_underrun};
    end
  end

  // Configuration registers behind clock gates
  pat_clock_gate u_cg_epoch_limit (
    .clk         (clk),
    .enable      (write_epoch_limit || !rst_n),
    .test_enable (scan_en),
    .gclk        (epoch_limit_clk)
  );

  always_ff @(posedge epoch_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_limit <= EPOCH_LIMIT_RESET;
    end else begin
      epoch_limit <= reg_wdata[16:0];
    end
  end

  pat_clock_gate u_cg_recip (
    .clk         (clk),
    .enable      (write_recip || !rst_n),
    .test_enable (scan_en),
    .gclk        (recip_clk)
  );

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip <= '0;
    end else begin
      recip <= reg_wdata;
    end
  end

  pat_clock_gate u_cg_mag_threshold (
    .clk         (clk),
    .enable      (write_mag_threshold || !rst_n),
    .test_enable (scan_en),
    .gclk        (mag_threshold_clk)
  );

  always_ff @(posedge mag_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_threshold <= '0;
    end else begin
      mag_threshold <= reg_wdata[24:0];
    end
  end

  pat_clock_gate u_cg_offset_next (
    .clk         (clk),
    .enable      (write_offset_next || !rst_n),
    .test_enable (scan_en),
    .gclk        (offset_next_clk)
  );

  always_ff @(posedge offset_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_next <= '0;
    end else begin
      offset_next <= reg_wdata[15:0];
    end
  end

  pat_clock_gate u_cg_kf_q0 (
    .clk         (clk),
    .enable      (write_kf_q0 || !rst_n),
    .test_enable (scan_en),
    .gclk        (kf_q0_clk)
  );

  always_ff @(posedge kf_q0_clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_q0_word <= '0;
    end else begin
      kf_q0_word <= reg_wdata;
    end
  end

  pat_clock_gate u_cg_kf_q1 (
    .clk         (clk),
    .enable      (write_kf_q1 || !rst_n),
    .test_enable (scan_en),
    .gclk        (kf_q1_clk)
  );

  always_ff @(posedge kf_q1_clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_q1_word <= '0;
    end else begin
      kf_q1_word <= reg_wdata;
    end
  end

  pat_clock_gate u_cg_kf_q2 (
    .clk         (clk),
    .enable      (write_kf_q2 || !rst_n),
    .test_enable (scan_en),
    .gclk        (kf_q2_clk)
  );

  always_ff @(posedge kf_q2_clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_q2_word <= '0;
    end else begin
      kf_q2_word <= reg_wdata;
    end
  end

  pat_clock_gate u_cg_kf_r (
    .clk         (clk),
    .enable      (write_kf_r || !rst_n),
    .test_enable (scan_en),
    .gclk        (kf_r_clk)
  );

  always_ff @(posedge kf_r_clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_r_word <= '0;
    end else begin
      kf_r_word <= reg_wdata;
    end
  end

  // The filter ignores bit 31 of its parameters
  assign kf_q0 = kf_q0_word[30:0];
  assign kf_q1 = kf_q1_word[30:0];
  assign kf_q2 = kf_q2_word[30:0];
  assign kf_r  = kf_r_word[30:0];

  // Hold the memory write data
  pat_clock_gate u_cg_mem_wdata_lo (
    .clk         (clk),
    .enable      (write_mem_data_lo || !rst_n),
    .test_enable (scan_en),
    .gclk        (mem_wdata_lo_clk)
  );

  always_ff @(posedge mem_wdata_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_lo <= '0;
    end else begin
      mem_wdata_lo <= reg_wdata;
    end
  end

  pat_clock_gate u_cg_mem_wdata_hi (
    .clk         (clk),
    .enable      (write_mem_data_hi || !rst_n),
    .test_enable (scan_en),
    .gclk        (mem_wdata_hi_clk)
  );

  always_ff @(posedge mem_wdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_hi <= '0;
    end else begin
      mem_wdata_hi <= reg_wdata;
    end
  end

  // Take a memory command unless one is running
  assign busy              = sw_req || (read_pipe != 2'b00);
  assign mem_command       = write_mem_ctrl && !busy && (mem_addr[9:8] != 2'd3) && (reg_wdata[1:0] != 2'b00);
  assign mem_write_command = reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_req   <= 1'b0;
      sw_write <= 1'b0;
      sw_mem   <= '0;
      sw_addr  <= '0;
    end else if (mem_command) begin
      sw_req   <= 1'b1;
      sw_write <= mem_write_command;
      sw_mem   <= mem_addr[9:8];
      sw_addr  <= mem_addr[7:0];
    end else if (sw_gnt) begin
      sw_req   <= 1'b0;
    end
  end

  assign sw_wdata = {mem_wdata_hi, mem_wdata_lo};

  // Follow a granted read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], sw_gnt && !sw_write};
    end
  end

  assign read_done = read_pipe[1];

  always_comb begin
    case (sw_mem)
      2'd0:    read_word = {32'd0, delay_rdata};
      2'd1:    read_word = phase_rdata;
      default: read_word = {16'd0, wave_rdata};
    endcase
  end

  pat_clock_gate u_cg_read_data (
    .clk         (clk),
    .enable      (read_done || !rst_n),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_word;
    end
  end

  // Register the read request, then select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr    <= '0;
    end else begin
      read_pending <= reg_sel && !reg_write;
      read_addr    <= reg_addr;
    end
  end

  always_comb begin
    case (read_addr)
      ADDR_CTRL:           read_value = {28'd0, lag_spacing_m1, enable};
      ADDR_STATUS:         read_value = {26'd0, weak_epoch, status};
      ADDR_EPOCH_LIMIT:    read_value = {15'd0, epoch_limit};
      ADDR_RECIP:          read_value = recip;
      ADDR_MAG_THRESHOLD:  read_value = {7'd0, mag_threshold};
      ADDR_SLIP_THRESHOLD: read_value = {20'd0, slip_threshold};
      ADDR_MODEL_WR_IDX:   read_value = {23'd0, model_wr_idx};
      ADDR_EPOCH_IDX:      read_value = {23'd0, epoch_index};
      ADDR_OFFSET_NEXT:    read_value = {16'd0, offset_next};
      ADDR_OFFSET_ACTIVE:  read_value = {16'd0, offset_active};
      ADDR_LOSS_COUNT:     read_value = {16'd0, loss_count};
      ADDR_KF_Q0:          read_value = kf_q0_word;
      ADDR_KF_Q1:          read_value = kf_q1_word;
      ADDR_KF_Q2:          read_value = kf_q2_word;
      ADDR_KF_R:           read_value = kf_r_word;
      ADDR_MEM_ADDR:       read_value = {22'd0, mem_addr};
      ADDR_MEM_CTRL:       read_value = {busy, 31'd0};
      ADDR_MEM_DATA_LO:    read_value = read_data[31:0];
      ADDR_MEM_DATA_HI:    read_value = read_data[63:32];
      ADDR_OBS_PHASE:      read_value = {11'd0, held_peak_lag, 4'd0, held_cordic_phase};
      ADDR_OBS_PEAK_MAG:   read_value = {7'd0, held_cordic_mag};
      ADDR_OBS_UNWRAP:     read_value = {8'd0, held_unwrap_phase};
      ADDR_OBS_CARR_PHASE: read_value = held_carr_phase;
      ADDR_OBS_KF_PHASE:   read_value = held_kf_phase;
      ADDR_OBS_KF_FREQ:    read_value = held_kf_freq;
      ADDR_OBS_KF_RATE:    read_value = held_kf_rate;
      ADDR_OBS_KF_INNOV:   read_value = held_kf_innov;
      ADDR_OBS_EPOCH:      read_value = {6'd0, held_epoch_index, held_epoch_samples};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_pending) begin
      reg_rdata <= read_value;
    end
  end

endmodule
