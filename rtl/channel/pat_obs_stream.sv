// Observable record stream

module pat_obs_stream #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kf_valid,
  input  logic [31:0] kf_phase,
  input  logic [31:0] kf_freq,
  input  logic [31:0] kf_rate,
  input  logic [31:0] kf_innov,
  input  logic [4:0]  peak_lag,
  input  logic [11:0] cordic_phase,
  input  logic [24:0] cordic_mag,
  input  logic [23:0] unwrap_phase,
  input  logic [31:0] carr_phase_end,
  input  logic [8:0]  closed_index,
  input  logic [16:0] epoch_samples,
  input  logic [7:0]  wave_base,
  input  logic        epoch_start,
  input  logic        epoch_close,
  input  logic        model_underrun,
  input  logic        window_error,
  input  logic        flag_weak,
  input  logic        flag_slip,
  input  logic        flag_missing_strobe,
  input  logic        loss_clear,
  output logic [15:0] loss_count,
  output logic        event_record_lost,
  output logic        record_req,
  output logic [7:0]  record_addr,
  input  logic        record_gnt,
  input  logic [47:0] wave_rdata,
  input  logic        obs_ready,
  output logic [63:0] obs_data,
  output logic        obs_valid,
  output logic        obs_last,
  output logic [4:0]  held_peak_lag,
  output logic [11:0] held_cordic_phase,
  output logic [24:0] held_cordic_mag,
  output logic [23:0] held_unwrap_phase,
  output logic [31:0] held_carr_phase,
  output logic [31:0] held_kf_phase,
  output logic [31:0] held_kf_freq,
  output logic [31:0] held_kf_rate,
  output logic [31:0] held_kf_innov,
  output logic [8:0]  held_epoch_index,
  output logic [16:0] held_epoch_samples
);

  localparam int HEADER_WORDS = 5;
  localparam int LAST_INDEX   = HEADER_WORDS + LAGS - 1;

  logic        held_lost;
  logic [4:0]  held_flags;
  logic [15:0] held_loss_count;
  logic [7:0]  held_wave_base;

  logic [1:0]  current_model_flags;
  logic [1:0]  closed_model_flags;

  logic        taken;
  logic        out_free;
  logic        last_taken;
  logic        start_taken;
  logic        header_busy;
  logic        capture;
  logic        capture_wait;
  logic        drop;
  logic        start;
  logic        slot_clk;
  logic [15:0] loss_next;

  logic        pending;
  logic        requesting;
  logic        sending;
  logic        ready_low_seen;
  logic [5:0]  next_index;
  logic [7:0]  lag_index;
  logic [7:0]  stream_epoch;
  logic [1:0]  read_pipe;
  logic        read_arrives;

  logic [63:0] first_word;
  logic [63:0] first_word_next;
  logic [4:0]  flags_next;
  logic [63:0] header_word;
  logic [63:0] wave_word;

  // Follow the steering flags to the epoch they belong to
  // The steering pulses them in the cycle after the epoch start, so the clear and the set never
  // meet in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_model_flags <= '0;
      closed_model_flags  <= '0;
    end else begin
      if (epoch_start && epoch_close) begin
        closed_model_flags <= current_model_flags;
      end
      if (epoch_start) begin
        current_model_flags <= '0;
      end else begin
        current_model_flags <= current_model_flags | {window_error, model_underrun};
      end
    end
  end

  // Track the word at the port
  assign taken       = obs_valid && obs_ready;
  assign out_free    = !obs_valid || taken;
  assign last_taken  = taken && obs_last;
  assign start_taken = requesting && taken;

  // Capture a finished epoch unless its header slot is still being sent
  assign header_busy = start_taken || (sending && (next_index < 6'(HEADER_WORDS)));
  assign capture     = (kf_valid || capture_wait) && !header_busy;
  assign drop        = capture && pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_wait <= 1'b0;
    end else if (capture) begin
      capture_wait <= 1'b0;
    end else if (kf_valid) begin
      capture_wait <= 1'b1;
    end
  end

  // Count dropped records
  always_comb begin
    if (loss_clear) begin
      loss_next = {15'd0, drop};
    end else if (drop && (loss_count != 16'hFFFF)) begin
      loss_next = loss_count + 16'd1;
    end else begin
      loss_next = loss_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_count <= '0;
    end else begin
      loss_count <= loss_next;
    end
  end

  assign event_record_lost = drop;

  // Hold the header fields of the latest record
  pat_clock_gate u_cg_slot (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lost          <= 1'b0;
      held_flags         <= '0;
      held_loss_count    <= '0;
      held_epoch_index   <= '0;
      held_epoch_samples <= '0;
      held_peak_lag      <= '0;
      held_cordic_mag    <= '0;
      held_cordic_phase  <= '0;
      held_unwrap_phase  <= '0;
      held_carr_phase    <= '0;
      held_kf_phase      <= '0;
      held_kf_freq       <= '0;
      held_kf_rate       <= '0;
      held_kf_innov      <= '0;
      held_wave_base     <= '0;
    end else begin
      held_lost          <= drop;
      held_flags         <= flags_next;
      held_loss_count    <= loss_next;
      held_epoch_index   <= closed_index;
      held_epoch_samples <= epoch_samples;
      held_peak_lag      <= peak_lag;
      held_cordic_mag    <= cordic_mag;
      held_cordic_phase  <= cordic_phase;
      held_unwrap_phase  <= unwrap_phase;
      held_carr_phase    <= carr_phase_end;
      held_kf_phase      <= kf_phase;
      held_kf_freq       <= kf_freq;
      held_kf_rate       <= kf_rate;
      held_kf_innov      <= kf_innov;
      held_wave_base     <= wave_base;
    end
  end

  // Select a header word
  assign flags_next = {closed_model_flags, flag_missing_strobe, flag_slip, flag_weak};
  assign first_word = {2'd0, held_lost, held_flags, held_loss_count, 14'd0,
                       held_epoch_index, held_epoch_samples};

  // Word 0 of the record being captured, to replace a waiting word 0 without a gap
  assign first_word_next = {2'd0, drop, flags_next, loss_next, 14'd0, closed_index, epoch_samples};

  always_comb begin
    case (next_index[1:0])
      2'd1:    header_word = {3'd0, held_peak_lag, 7'd0, held_cordic_mag, 12'd0, held_cordic_phase};
      2'd2:    header_word = {8'd0, held_unwrap_phase, held_carr_phase};
      2'd3:    header_word = {held_kf_phase, held_kf_freq};
      default: header_word = {held_kf_rate, held_kf_innov};
    endcase
  end

  assign wave_word = {lag_index, stream_epoch, wave_rdata};

  // Keep the record state
  assign start = !requesting && !sending && pending && ready_low_seen && !capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (start_taken) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_low_seen <= 1'b0;
    end else if (last_taken) begin
      ready_low_seen <= 1'b0;
    end else if (!obs_ready) begin
      ready_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      sending    <= 1'b0;
    end else begin
      if (start) begin
        requesting <= 1'b1;
      end else if (start_taken) begin
        requesting <= 1'b0;
      end
      if (start_taken) begin
        sending <= 1'b1;
      end else if (last_taken) begin
        sending <= 1'b0;
      end
    end
  end

  // Read the waveform one word at a time
  assign record_req   = sending && (next_index >= 6'(HEADER_WORDS)) && (next_index <= 6'(LAST_INDEX))
                        && (read_pipe == 2'b00) && out_free;
  assign read_arrives = read_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], record_gnt};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_addr  <= '0;
      lag_index    <= '0;
      stream_epoch <= '0;
    end else if (start_taken) begin
      record_addr  <= held_wave_base;
      lag_index    <= '0;
      stream_epoch <= held_epoch_index[7:0];
    end else if (read_arrives) begin
      record_addr  <= record_addr + 8'd1;
      lag_index    <= lag_index + 8'd1;
    end
  end

  // Load the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_valid  <= 1'b0;
      obs_last   <= 1'b0;
      obs_data   <= '0;
      next_index <= '0;
    end else if (start) begin
      obs_valid  <= 1'b1;
      obs_last   <= 1'b0;
      obs_data   <= first_word;
      next_index <= 6'd1;
    end else if (requesting && drop) begin
      obs_data   <= first_word_next;
    end else if (sending || start_taken) begin
      if (out_free && (next_index < 6'(HEADER_WORDS))) begin
        obs_valid  <= 1'b1;
        obs_last   <= 1'b0;
        obs_data   <= header_word;
        next_index <= next_index + 6'd1;
      end else if (read_arrives) begin
        obs_valid  <= 1'b1;
        obs_last   <= (next_index == 6'(LAST_INDEX));
        obs_data   <= wave_word;
        next_index <= next_index + 6'd1;
      end else if (taken) begin
        obs_valid  <= 1'b0;
        obs_last   <= 1'b0;
      end
    end
  end

endmodule
