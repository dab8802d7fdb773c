// Carrier NCO

module pat_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_active,
  input  logic        epoch_start,
  input  logic        epoch_close,
  input  logic [31:0] carr_phase0,
  input  logic [31:0] carr_freq,
  output logic [4:0]  carr_sector,
  output logic [31:0] carr_phase,
  output logic [31:0] carr_phase_end
);

  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic        phase_carry;
  logic [31:0] freq;
  logic [15:0] low_now;
  logic [15:0] high_now;
  logic        carry_now;
  logic [31:0] freq_now;
  logic [16:0] low_sum;
  logic [4:0]  running_sector;

  // Hold the phase in carry-save form
  // The low half's carry waits one step in a flop, so each step is two 16-bit adds instead of
  // one 32-bit add. The phase itself is {phase_high + phase_carry, phase_low}.
  assign carr_phase = {phase_high + {15'd0, phase_carry}, phase_low};

  // Give the sector of this sample
  assign running_sector = phase_high[15:11] + {4'd0, phase_carry & (&phase_high[10:0])};
  assign carr_sector    = epoch_start ? carr_phase0[31:27] : running_sector;

  // Load at the epoch start
  assign low_now   = epoch_start ? carr_phase0[15:0] : phase_low;
  assign high_now  = epoch_start ? carr_phase0[31:16] : phase_high;
  assign carry_now = ~epoch_start & phase_carry;
  assign freq_now  = epoch_start ? carr_freq : freq;
  assign low_sum   = {1'b0, low_now} + {1'b0, freq_now[15:0]};

  // Step on active samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low   <= '0;
      phase_high  <= '0;
      phase_carry <= 1'b0;
      freq        <= '0;
    end else if (sample_active) begin
      phase_low   <= low_sum[15:0];
      phase_high  <= high_now + freq_now[31:16] + {15'd0, carry_now};
      phase_carry <= low_sum[16];
      freq        <= freq_now;
    end
  end

  // Keep the phase that ends the closed epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_phase_end <= '0;
    end else if (epoch_close) begin
      carr_phase_end <= carr_phase;
    end
  end

endmodule
