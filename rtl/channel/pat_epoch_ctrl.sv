// Epoch control

module pat_epoch_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [16:0] epoch_limit,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic [7:0]  smp_data,
  input  logic        code_chip,
  output logic        sample_valid,
  output logic        sample_active,
  output logic [7:0]  sample_data,
  output logic        sample_chip,
  output logic        epoch_start,
  output logic        epoch_close,
  output logic        session_start,
  output logic        missing_strobe,
  output logic [8:0]  epoch_index,
  output logic [8:0]  closed_index,
  output logic [16:0] epoch_samples,
  output logic        closed_by_limit
);

  logic        tracking;
  logic [16:0] count;
  logic        strobe;
  logic        limit_reached;
  logic        open_session;
  logic        next_epoch;
  logic        start;
  logic        active;

  // Decide on the incoming sample
  // A count of 65,536 closes the epoch whatever the limit, so the 24-bit sums never overflow.
  assign strobe        = smp_valid & smp_epoch;
  assign limit_reached = (count >= epoch_limit) | count[16];
  assign open_session  = enable & ~tracking & strobe;
  assign next_epoch    = enable & tracking & smp_valid & (smp_epoch | limit_reached);
  assign start         = open_session | next_epoch;
  assign active        = smp_valid & enable & (tracking | smp_epoch);

  // Register the sample and its marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      sample_active  <= 1'b0;
      sample_data    <= '0;
      sample_chip    <= 1'b0;
      epoch_start    <= 1'b0;
      epoch_close    <= 1'b0;
      session_start  <= 1'b0;
      missing_strobe <= 1'b0;
    end else begin
      sample_valid   <= smp_valid;
      sample_active  <= active;
      sample_data    <= smp_data;
      sample_chip    <= code_chip;
      epoch_start    <= start;
      epoch_close    <= next_epoch;
      session_start  <= open_session;
      missing_strobe <= next_epoch & ~smp_epoch;
    end
  end

  // Track the session and count its samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      count    <= '0;
    end else begin
      tracking <= enable & (tracking | strobe);
      if (start) begin
        count <= 17'd1;
      end else if (active) begin
        count <= count + 17'd1;
      end
    end
  end

  // Keep the epoch index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_index <= '0;
    end else if (!enable) begin
      epoch_index <= '0;
    end else if (next_epoch) begin
      epoch_index <= epoch_index + 9'd1;
    end
  end

  // Describe the closed epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_index    <= '0;
      epoch_samples   <= '0;
      closed_by_limit <= 1'b0;
    end else if (next_epoch) begin
      closed_index    <= epoch_index;
      epoch_samples   <= count;
      closed_by_limit <= ~smp_epoch;
    end
  end

endmodule
