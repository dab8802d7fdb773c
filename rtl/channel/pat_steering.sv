// Model steering

module pat_steering (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        epoch_start,
  input  logic [8:0]  epoch_index,
  input  logic        code_load,
  input  logic [31:0] recip,
  input  logic [8:0]  model_wr_idx,
  input  logic        model_written,
  input  logic [15:0] offset_next,
  output logic [15:0] offset_active,
  output logic        dm_req,
  output logic [7:0]  dm_addr,
  input  logic [31:0] dm_rdata,
  output logic        pm_req,
  output logic [7:0]  pm_addr,
  // Phase differences are taken modulo 2^48, so the top 16 bits of an entry are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pm_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] carr_phase0,
  output logic [31:0] carr_freq,
  output logic [31:0] code_delay0,
  output logic [31:0] code_rate,
  output logic        steer_valid,
  output logic        model_underrun,
  output logic        window_error
);

  // Half an output LSB, added before the product is cut
  localparam logic [48:0] HALF_FREQ = 49'h000_0200_0000_0000;
  localparam logic [48:0] HALF_RATE = 49'h000_0000_8000_0000;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    READ_FIRST,
    READ_SECOND,
    TAKE_FIRST,
    TAKE_SECOND,
    PHASE_DIFFERENCE,
    MULTIPLY_CARRIER,
    DELAY_DIFFERENCE,
    MULTIPLY_CODE
  } state_t;

  state_t      state_q;
  logic [4:0]  count_q;
  logic        enable_q;
  logic        armed_q;
  logic [8:0]  target_q;
  logic        dry_q;

  logic        first_clk;
  logic        second_clk;
  logic        freq_clk;
  logic        offset_clk;
  logic [31:0] delay_first_q;
  logic [31:0] delay_second_q;
  logic [47:0] multiplicand_q;
  logic [48:0] acc_q;
  logic [31:0] low_q;

  logic [1:0]  phase_q;
  logic [5:0]  tap_active_q;
  logic [5:0]  tap_next_q;
  logic [3:0]  outside_q;

  logic        trigger;
  logic [8:0]  ahead;
  logic        missing;
  logic        subtract;
  logic [48:0] addend;
  logic [48:0] sum;
  logic [15:0] end_point;
  logic [15:0] offset;
  logic [15:0] local_delay;

  // Prepare epoch 0 when tracking is enabled, and epoch e + 1 at the start of epoch e
  assign trigger = (enable && !enable_q) || (enable && epoch_start);

  // Test the ring for entry target + 1
  // Indices modulo 512 cannot tell a writer 256 or more entries behind from one ahead, so once an
  // entry is missing the ring stays dry until MODEL_WR_IDX is written or tracking is disabled.
  assign ahead   = model_wr_idx - target_q - 9'd1;
  assign missing = (dry_q && !model_written) || (ahead == 9'd0) || (ahead[8] && (ahead[7:0] != 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dry_q <= 1'b0;
    end else if (!enable) begin
      dry_q <= 1'b0;
    end else if ((state_q == CHECK) && !trigger) begin
      dry_q <= missing;
    end else if (model_written) begin
      dry_q <= 1'b0;
    end
  end

  // Share one adder between the two differences and the multiplier
  // The multiplier adds the multiplicand for each set bit of RECIP, least significant first. For a
  // difference the accumulator holds the minuend and the multiplicand the inverted subtrahend.
  assign subtract = (state_q == PHASE_DIFFERENCE) || (state_q == DELAY_DIFFERENCE);
  assign addend   = (low_q[0] || subtract) ? {multiplicand_q[47], multiplicand_q} : 49'd0;
  assign sum      = acc_q + addend + {48'd0, subtract};

  // Sequence the preparation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      count_q     <= '0;
      enable_q    <= 1'b0;
      armed_q     <= 1'b0;
      target_q    <= '0;
      steer_valid <= 1'b0;
    end else begin
      enable_q <= enable;
      if (!enable) begin
        state_q     <= IDLE;
        armed_q     <= 1'b0;
        steer_valid <= 1'b0;
      end else if (trigger) begin
        state_q     <= CHECK;
        armed_q     <= 1'b1;
        target_q    <= epoch_start ? (epoch_index + 9'd1) : 9'd0;
        steer_valid <= 1'b0;
      end else begin
        case (state_q)
          CHECK: begin
            state_q <= missing ? IDLE : READ_FIRST;
          end
          READ_FIRST: begin
            state_q <= READ_SECOND;
          end
          READ_SECOND: begin
            state_q <= TAKE_FIRST;
          end
          TAKE_FIRST: begin
            state_q <= TAKE_SECOND;
          end
          TAKE_SECOND: begin
            state_q <= PHASE_DIFFERENCE;
          end
          PHASE_DIFFERENCE: begin
            state_q <= MULTIPLY_CARRIER;
            count_q <= 5'd31;
          end
          MULTIPLY_CARRIER: begin
            count_q <= count_q - 5'd1;
            if (count_q == 5'd0) begin
              state_q <= DELAY_DIFFERENCE;
            end
          end
          DELAY_DIFFERENCE: begin
            state_q <= MULTIPLY_CODE;
            count_q <= 5'd31;
          end
          MULTIPLY_CODE: begin
            count_q <= count_q - 5'd1;
            if (count_q == 5'd0) begin
              state_q     <= IDLE;
              steer_valid <= 1'b1;
            end
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  // Read entries target and target + 1 of both models together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_req  <= 1'b0;
      dm_addr <= '0;
    end else begin
      dm_req <= 1'b0;
      if (enable && !trigger && (state_q == CHECK) && !missing) begin
        dm_req  <= 1'b1;
        dm_addr <= target_q[7:0];
      end else if (enable && !trigger && (state_q == READ_FIRST)) begin
        dm_req  <= 1'b1;
        dm_addr <= target_q[7:0] + 8'd1;
      end
    end
  end

  assign pm_req  = dm_req;
  assign pm_addr = dm_addr;

  // Take the entries, two cycles after each request
  // These registers load once per epoch, so each group has a clock gate. The gates also open
  // during reset, so that a reset held from time zero reaches the registers in simulation.
  pat_clock_gate u_gate_first (
    .clk         (clk),
    .enable      ((state_q == TAKE_FIRST) || !rst_n),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_first_q <= '0;
      carr_phase0   <= '0;
    end else begin
      delay_first_q <= dm_rdata;
      carr_phase0   <= pm_rdata[31:0];
    end
  end

  pat_clock_gate u_gate_second (
    .clk         (clk),
    .enable      ((state_q == TAKE_SECOND) || !rst_n),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_second_q <= '0;
    end else begin
      delay_second_q <= dm_rdata;
    end
  end

  // Multiply the phase difference first, then the delay difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
    end else begin
      case (state_q)
        TAKE_FIRST: begin
          multiplicand_q <= ~pm_rdata[47:0];
        end
        PHASE_DIFFERENCE: begin
          multiplicand_q <= sum[47:0];
        end
        MULTIPLY_CARRIER: begin
          if (count_q == 5'd0) begin
            multiplicand_q <= ~{16'd0, delay_first_q};
          end
        end
        DELAY_DIFFERENCE: begin
          multiplicand_q <= {{16{sum[31]}}, sum[31:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // Multiply by RECIP, one bit per cycle
  // The accumulator starts at half an output LSB, so the product comes out rounded. RECIP rotates
  // through its register and is back in place for the second product, so both use one value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
      low_q <= '0;
    end else begin
      case (state_q)
        TAKE_SECOND: begin
          acc_q <= {pm_rdata[47], pm_rdata[47:0]};
        end
        PHASE_DIFFERENCE: begin
          acc_q <= HALF_FREQ;
          low_q <= recip;
        end
        MULTIPLY_CARRIER: begin
          acc_q <= $signed(sum) >>> 1;
          low_q <= {low_q[0], low_q[31:1]};
          if (count_q == 5'd0) begin
            acc_q <= {17'd0, delay_second_q};
          end
        end
        DELAY_DIFFERENCE: begin
          acc_q <= HALF_RATE;
        end
        MULTIPLY_CODE: begin
          acc_q <= $signed(sum) >>> 1;
          low_q <= {low_q[0], low_q[31:1]};
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the carrier frequency from the last step of its product
  pat_clock_gate u_gate_freq (
    .clk         (clk),
    .enable      (((state_q == MULTIPLY_CARRIER) && (count_q == 5'd0)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq <= '0;
    end else begin
      carr_freq <= sum[42:11];
    end
  end

  // Keep the code rate in the accumulator, which holds it until the next preparation
  assign code_rate = acc_q[31:0];

  // Subtract the coarse offset from both end points, for the active offset and the next one
  // One subtractor takes the four cases in turn, so a result is at most five cycles old. The
  // entries and offsets it reads are stable for far longer before every epoch start.
  assign end_point   = phase_q[0] ? delay_second_q[31:16] : delay_first_q[31:16];
  assign offset      = phase_q[1] ? offset_next : offset_active;
  assign local_delay = end_point - offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= '0;
      tap_active_q <= '0;
      tap_next_q   <= '0;
      outside_q    <= '0;
    end else begin
      phase_q            <= phase_q + 2'd1;
      outside_q[phase_q] <= (local_delay > 16'd63);
      if (phase_q == 2'd0) begin
        tap_active_q <= local_delay[5:0];
      end
      if (phase_q == 2'd2) begin
        tap_next_q <= local_delay[5:0];
      end
    end
  end

  // Choose the offset of the new epoch in the epoch start cycle itself
  assign code_delay0 = {code_load ? tap_next_q : tap_active_q, delay_first_q[15:0], 10'd0};

  pat_clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (code_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_active <= '0;
    end else begin
      offset_active <= offset_next;
    end
  end

  // Flag the epoch that starts without settings, or with a delay outside the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_underrun <= 1'b0;
      window_error   <= 1'b0;
    end else begin
      model_underrun <= enable && epoch_start && armed_q && !steer_valid;
      window_error   <= enable && epoch_start && steer_valid
                        && (code_load ? (|outside_q[3:2]) : (|outside_q[1:0]));
    end
  end

endmodule
