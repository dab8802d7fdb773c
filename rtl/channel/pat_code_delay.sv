// Code delay NCO and replica lines

module pat_code_delay #(
  parameter int LAGS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sample_valid,
  input  logic            sample_active,
  input  logic            epoch_start,
  input  logic            nco_load,
  input  logic            sample_chip,
  input  logic [2:0]      lag_spacing_m1,
  input  logic [31:0]     code_delay0,
  input  logic [31:0]     code_rate,
  output logic [LAGS-1:0] lag_chip
);

  localparam int LAG_SPAN = 8 * (LAGS - 1) + 1;

  logic [15:0]         delay_low;
  logic [15:0]         delay_high;
  logic                delay_carry;
  logic [31:0]         rate;
  logic [15:0]         low_now;
  logic [15:0]         high_now;
  logic                carry_now;
  logic [31:0]         rate_now;
  logic [16:0]         low_sum;
  logic [5:0]          running_tap;
  logic [5:0]          tap;
  logic                shift_lag_line;
  logic                start_at_tap;
  logic [2:0]          spacing_m1;
  logic [63:0]         delay_line;
  logic [LAG_SPAN-1:0] lag_line;
  logic                prompt_chip;
  logic                delay_line_clk;
  logic                lag_line_clk;

  // Step the delay NCO in carry-save form
  // As in the carrier NCO, the low half's carry waits one step in a flop, and the delay is
  // {delay_high + delay_carry, delay_low}.
  assign low_now   = nco_load ? code_delay0[15:0] : delay_low;
  assign high_now  = nco_load ? code_delay0[31:16] : delay_high;
  assign carry_now = ~nco_load & delay_carry;
  assign rate_now  = nco_load ? code_rate : rate;
  assign low_sum   = {1'b0, low_now} + {1'b0, rate_now[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_low   <= '0;
      delay_high  <= '0;
      delay_carry <= 1'b0;
      rate        <= '0;
    end else if (sample_active) begin
      delay_low   <= low_sum[15:0];
      delay_high  <= high_now + rate_now[31:16] + {15'd0, carry_now};
      delay_carry <= low_sum[16];
      rate        <= rate_now;
    end
  end

  // Take the integer part
  assign running_tap = delay_high[15:10] + {5'd0, delay_carry & (&delay_high[9:0])};

  // Register the tap of lag 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap            <= '0;
      shift_lag_line <= 1'b0;
      start_at_tap   <= 1'b0;
    end else begin
      if (nco_load) begin
        tap <= code_delay0[31:26];
      end else if (sample_active) begin
        tap <= running_tap;
      end else begin
        tap <= 6'd0;
      end
      shift_lag_line <= sample_valid;
      start_at_tap   <= epoch_start;
    end
  end

  // Shift the replica delay line
  // Both lines shift on accepted samples only, so they run on gated clocks instead of carrying
  // a hold multiplexer in every flop. As every gated register of the channel, they also take
  // the clock while in reset, so that they clear at its edges and not only at its assertion.
  pat_clock_gate u_delay_line_gate (
    .clk         (clk),
    .enable      (sample_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (delay_line_clk)
  );

  always_ff @(posedge delay_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[62:0], sample_chip};
    end
  end

  // Select the chip of lag 0
  assign prompt_chip = delay_line[tap];

  // Shift the lag line
  pat_clock_gate u_lag_line_gate (
    .clk         (clk),
    .enable      (shift_lag_line || !rst_n),
    .test_enable (scan_en),
    .gclk        (lag_line_clk)
  );

  always_ff @(posedge lag_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_line <= '0;
    end else begin
      lag_line <= {lag_line[LAG_SPAN-2:0], prompt_chip};
    end
  end

  // Take the spacing at each epoch start
  // Every epoch takes it, also one that starts without settings and runs on with the NCOs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_m1 <= '0;
    end else if (start_at_tap) begin
      spacing_m1 <= lag_spacing_m1;
    end
  end

  // Pick every lag at its spacing
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [7:0] choice;

    for (genvar spacing = 1; spacing <= 8; spacing++) begin : g_spacing
      assign choice[spacing-1] = lag_line[lag * spacing];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_chip[lag] <= 1'b0;
      end else begin
        lag_chip[lag] <= choice[spacing_m1];
      end
    end
  end

endmodule
