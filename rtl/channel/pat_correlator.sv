// Lag correlator

module pat_correlator #(
  parameter int LAGS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            wiped_start,
  input  logic            wiped_close,
  input  logic [7:0]      wiped_i,
  input  logic [7:0]      wiped_q,
  input  logic [LAGS-1:0] lag_chip,
  input  logic [4:0]      read_lag,
  output logic            dump_valid,
  output logic [23:0]     read_i,
  output logic [23:0]     read_q
);

  logic [23:0] sum_i [LAGS];
  logic [23:0] sum_q [LAGS];
  logic [23:0] dump_i [LAGS];
  logic [23:0] dump_q [LAGS];
  logic        dump_load;
  logic        dump_clk;

  // Accumulate one sample per lag
  // A chip of 1 negates the term as its ones' complement plus a carry in, which keeps each lag
  // to one adder. Inactive samples arrive as zero, so the sums update in every cycle.
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [7:0]  term_i;
    logic [7:0]  term_q;
    logic [23:0] base_i;
    logic [23:0] base_q;

    assign term_i = wiped_i ^ {8{lag_chip[lag]}};
    assign term_q = wiped_q ^ {8{lag_chip[lag]}};
    assign base_i = wiped_start ? 24'd0 : sum_i[lag];
    assign base_q = wiped_start ? 24'd0 : sum_q[lag];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_i[lag] <= '0;
        sum_q[lag] <= '0;
      end else begin
        sum_i[lag] <= base_i + {{16{term_i[7]}}, term_i} + {23'd0, lag_chip[lag]};
        sum_q[lag] <= base_q + {{16{term_q[7]}}, term_q} + {23'd0, lag_chip[lag]};
      end
    end

    // Dump the closed epoch
    always_ff @(posedge dump_clk or negedge rst_n) begin
      if (!rst_n) begin
        dump_i[lag] <= '0;
        dump_q[lag] <= '0;
      end else begin
        dump_i[lag] <= sum_i[lag];
        dump_q[lag] <= sum_q[lag];
      end
    end
  end

  // Gate the dump registers, open in reset too so that they clear at its edges
  assign dump_load = wiped_start & wiped_close;

  pat_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_load;
    end
  end

  // Read one dumped lag
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (read_lag == 5'(lag)) begin
        read_i = dump_i[lag];
        read_q = dump_q[lag];
      end
    end
  end

endmodule
