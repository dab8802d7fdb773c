// MBIST collar

module pat_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_wdata,
  input  logic        mbist_cmp,
  input  logic        mbist_expect,
  input  logic        mbist_clear,
  output logic        func_block,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  input  logic [31:0] delay_rdata,
  input  logic [63:0] phase_rdata,
  input  logic [47:0] wave_rdata,
  output logic [2:0]  mbist_fail
);

  logic       enable_d1;
  logic       enable_d3;
  logic       command_ok;
  logic [2:0] compare_pipe;
  logic [2:0] expect_pipe;
  logic [2:0] mismatch;

  // Delay the enable towards A_BIST_EN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_d1 <= 1'b0;
      enable_d3 <= 1'b0;
    end else begin
      enable_d1 <= mbist_en;
      enable_d3 <= bist_en;
    end
  end

  // A_BIST_EN clears at the first edge of a reset rather than at its assertion, because an
  // asynchronous clear could change it right after a BIST access and break the guard.
  always_ff @(posedge clk) begin
    bist_en <= enable_d1;
  end

  // Block function around and during MBIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_block <= 1'b0;
    end else begin
      func_block <= mbist_en || enable_d1 || bist_en || enable_d3;
    end
  end

  // Pass commands only inside the guard
  assign command_ok = mbist_en && enable_d1 && bist_en && enable_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      bist_wdata <= 1'b0;
    end else begin
      bist_men   <= mbist_men && command_ok;
      bist_wen   <= mbist_wen;
      bist_ren   <= mbist_ren;
      bist_addr  <= mbist_addr;
      bist_wdata <= mbist_wdata;
    end
  end

  // Align compare with the read data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe  <= '0;
    end else begin
      compare_pipe <= {compare_pipe[1:0], mbist_cmp && mbist_men && mbist_ren && command_ok};
      expect_pipe  <= {expect_pipe[1:0], mbist_expect};
    end
  end

  assign mismatch[0] = |(delay_rdata ^ {32{expect_pipe[2]}});
  assign mismatch[1] = |(phase_rdata ^ {64{expect_pipe[2]}});
  assign mismatch[2] = |(wave_rdata ^ {48{expect_pipe[2]}});

  // Keep sticky fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (compare_pipe[2]) begin
      mbist_fail <= (mbist_clear ? 3'b000 : mbist_fail) | mismatch;
    end else if (mbist_clear) begin
      mbist_fail <= '0;
    end
  end

endmodule
