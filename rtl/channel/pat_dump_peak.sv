// Waveform dump and peak search

module pat_dump_peak #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        session_start,
  input  logic        dump_valid,
  output logic [4:0]  read_lag,
  input  logic [23:0] read_i,
  input  logic [23:0] read_q,
  output logic        wave_we,
  output logic [7:0]  wave_addr,
  output logic [47:0] wave_wdata,
  output logic        peak_valid,
  output logic [4:0]  peak_lag,
  output logic [23:0] peak_i,
  output logic [23:0] peak_q,
  output logic [24:0] peak_mag,
  output logic [7:0]  wave_base
);

  localparam int SLOTS     = 256 / LAGS;
  localparam int LAST_BASE = (SLOTS - 1) * LAGS;

  logic        scanning;
  logic        reading;
  logic [4:0]  scan_lag;
  logic [7:0]  next_base;
  logic [4:0]  written_lag;
  logic [23:0] magnitude_i;
  logic [23:0] magnitude_q;
  logic        measured;
  logic [4:0]  measured_lag;
  logic [24:0] magnitude;
  logic [24:0] best_mag;
  logic [4:0]  best_lag;
  logic        fetch;

  // Step through the dumped lags
  // A dump that arrives while an earlier one is still being read restarts the scan at lag 0 and
  // cancels the earlier epoch's measurements, because the dump registers now hold the new sums.
  assign reading = dump_valid | scanning;

  always_comb begin
    if (dump_valid) begin
      read_lag = 5'd0;
    end else if (fetch) begin
      read_lag = best_lag;
    end else begin
      read_lag = scan_lag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_lag <= '0;
    end else if (reading) begin
      scanning <= read_lag != 5'(LAGS - 1);
      scan_lag <= (read_lag == 5'(LAGS - 1)) ? 5'd0 : read_lag + 5'd1;
    end
  end

  // Advance the ring slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_base <= '0;
      wave_base <= '0;
    end else begin
      if (dump_valid) begin
        wave_base <= next_base;
      end
      if (session_start) begin
        next_base <= '0;
      end else if (dump_valid) begin
        next_base <= (next_base == 8'(LAST_BASE)) ? 8'd0 : next_base + 8'(LAGS);
      end
    end
  end

  // Write each lag into the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_we     <= 1'b0;
      wave_addr   <= '0;
      wave_wdata  <= '0;
      written_lag <= '0;
    end else begin
      wave_we <= reading;
      if (reading) begin
        wave_addr   <= (dump_valid ? next_base : wave_base) + 8'(read_lag);
        wave_wdata  <= {read_i, read_q};
        written_lag <= read_lag;
      end
    end
  end

  // Measure the written lag
  // The absolute values are ones' complements whose two carries join the sum, so the magnitude
  // takes one carry chain instead of a negation followed by an add.
  assign magnitude_i = wave_wdata[47:24] ^ {24{wave_wdata[47]}};
  assign magnitude_q = wave_wdata[23:0] ^ {24{wave_wdata[23]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured     <= 1'b0;
      measured_lag <= '0;
      magnitude    <= '0;
    end else begin
      measured <= wave_we & ~dump_valid;
      if (wave_we) begin
        measured_lag <= written_lag;
        magnitude    <= {1'b0, magnitude_i} + {1'b0, magnitude_q}
                        + {24'd0, wave_wdata[47]} + {24'd0, wave_wdata[23]};
      end
    end
  end

  // Keep the first largest lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_mag <= '0;
      best_lag <= '0;
      fetch    <= 1'b0;
    end else begin
      fetch <= measured && measured_lag == 5'(LAGS - 1) && !dump_valid;
      if (measured && (measured_lag == 5'd0 || magnitude > best_mag)) begin
        best_mag <= magnitude;
        best_lag <= measured_lag;
      end
    end
  end

  // Read back the peak lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_lag   <= '0;
      peak_i     <= '0;
      peak_q     <= '0;
      peak_mag   <= '0;
    end else begin
      peak_valid <= fetch & ~dump_valid;
      if (fetch && !dump_valid) begin
        peak_lag <= best_lag;
        peak_i   <= read_i;
        peak_q   <= read_q;
        peak_mag <= best_mag;
      end
    end
  end

endmodule
