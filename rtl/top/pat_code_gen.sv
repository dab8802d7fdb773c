// Gold-code generator with code NCO

module pat_code_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [2:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        sample_valid,
  input  logic        sample_epoch,
  input  logic [15:0] epoch_count_next,
  input  logic [15:0] epoch_count_after,
  output logic        code_chip,
  output logic        code_load
);

  localparam logic [2:0] INDEX_G2_INIT = 3'd0;
  localparam logic [2:0] INDEX_CODE_RATE = 3'd1;
  localparam logic [2:0] INDEX_CODE_PHASE = 3'd2;
  localparam logic [2:0] INDEX_CHIP_INDEX = 3'd3;
  localparam logic [2:0] INDEX_OFFSET = 3'd4;
  localparam logic [2:0] INDEX_APPLY_EPOCH = 3'd5;
  localparam logic [2:0] INDEX_ARM = 3'd6;
  localparam logic [9:0] G1_START = 10'h3FF;

  // Step G1 (1 + x^3 + x^10)
  function automatic logic [9:0] g1_step(input logic [9:0] state);
    return {state[8:0], state[2] ^ state[9]};
  endfunction

  // Step G2 (1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10)
  function automatic logic [9:0] g2_step(input logic [9:0] state);
    return {state[8:0], state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9]};
  endfunction

  logic [9:0]  g2_init_q;
  logic [31:0] rate_pending_q;
  logic [31:0] phase_pending_q;
  logic [9:0]  chip_index_q;
  logic [15:0] offset_q;
  logic [15:0] apply_epoch_q;
  logic        armed_q;
  logic [32:0] pending_sum_q;
  logic        pending_carry_q;

  logic [9:0]  search_g1_q;
  logic [9:0]  search_g2_q;
  logic [9:0]  search_count_q;
  logic        searching_q;

  logic [9:0]  g1_q;
  logic [9:0]  g2_q;
  logic [31:0] phase_q;
  logic [31:0] rate_q;
  logic [32:0] phase_sum;
  logic [33:0] phase_double_sum;
  logic        carry_q;
  logic [32:0] pending_sum;
  logic [33:0] pending_double_sum;
  logic        arm_write;
  logic        set_write;
  logic        match_q;
  logic        apply;

  assign arm_write = reg_write && (reg_index == INDEX_ARM);
  assign set_write = reg_write && (reg_index != INDEX_ARM);

  // Hold the pending set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_init_q       <= 10'h3FF;
      rate_pending_q  <= '0;
      phase_pending_q <= '0;
      chip_index_q    <= '0;
      offset_q        <= '0;
      apply_epoch_q   <= '0;
    end else if (reg_write) begin
      case (reg_index)
        INDEX_G2_INIT: g2_init_q <= reg_wdata[9:0];
        INDEX_CODE_RATE: rate_pending_q <= reg_wdata;
        INDEX_CODE_PHASE: phase_pending_q <= reg_wdata;
        INDEX_CHIP_INDEX: chip_index_q <= reg_wdata[9:0];
        INDEX_OFFSET: offset_q <= reg_wdata[15:0];
        INDEX_APPLY_EPOCH: apply_epoch_q <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Precompute the first phase of the pending set and the carry of the step after it
  // The carry of (P + R) mod 2^32 + R is bit 32 of P + 2R exclusive-or the carry of P + R, since the
  // two carries differ by at most one.
  assign pending_sum = {1'b0, phase_pending_q} + {1'b0, rate_pending_q};
  assign pending_double_sum = {2'b0, phase_pending_q} + {1'b0, rate_pending_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_sum_q   <= '0;
      pending_carry_q <= 1'b0;
    end else begin
      pending_sum_q   <= pending_sum;
      pending_carry_q <= pending_double_sum[32] ^ pending_sum[32];
    end
  end

  // Read back the pending set
  always_comb begin
    case (reg_index)
      INDEX_G2_INIT: reg_rdata = {22'd0, g2_init_q};
      INDEX_CODE_RATE: reg_rdata = rate_pending_q;
      INDEX_CODE_PHASE: reg_rdata = phase_pending_q;
      INDEX_CHIP_INDEX: reg_rdata = {22'd0, chip_index_q};
      INDEX_OFFSET: reg_rdata = {16'd0, offset_q};
      INDEX_APPLY_EPOCH: reg_rdata = {16'd0, apply_epoch_q};
      INDEX_ARM: reg_rdata = {31'd0, armed_q};
      default: reg_rdata = '0;
    endcase
  end

  // Search the pending chip index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_g1_q    <= G1_START;
      search_g2_q    <= 10'h3FF;
      search_count_q <= '0;
      searching_q    <= 1'b0;
    end else if (arm_write && reg_wdata[0]) begin
      search_g1_q    <= G1_START;
      search_g2_q    <= g2_init_q;
      search_count_q <= chip_index_q;
      searching_q    <= 1'b1;
    end else if (arm_write) begin
      searching_q <= 1'b0;
    end else if (searching_q) begin
      if (search_count_q == '0) begin
        searching_q <= 1'b0;
      end else begin
        search_g1_q    <= g1_step(search_g1_q);
        search_g2_q    <= g2_step(search_g2_q);
        search_count_q <= search_count_q - 10'd1;
      end
    end
  end

  // Compare the apply epoch one cycle ahead
  // The comparison takes the count that the next cycle will hold, so two strobes in a row are both
  // compared with their own new count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= !searching_q && (apply_epoch_q == (sample_epoch ? epoch_count_after : epoch_count_next));
    end
  end

  // Apply the armed set at its strobe
  // The match was taken a cycle ahead, so a search that an ARM write restarted since then is
  // tested here as well.
  assign apply = sample_valid && sample_epoch && armed_q && match_q && !searching_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (arm_write) begin
      armed_q <= reg_wdata[0];
    end else if (set_write || apply) begin
      armed_q <= 1'b0;
    end
  end

  // Output the chip of this sample
  assign code_chip = apply ? (search_g1_q[9] ^ search_g2_q[9]) : (g1_q[9] ^ g2_q[9]);
  assign code_load = apply;

  // Advance the code NCO by one sample
  // carry_q always holds the carry of phase_q + rate_q, worked out a sample ahead from phase_q + 2 rate_q,
  // so that the chip step does not wait for the 32-bit sum.
  assign phase_sum = {1'b0, phase_q} + {1'b0, rate_q};
  assign phase_double_sum = {2'b0, phase_q} + {1'b0, rate_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_q    <= G1_START;
      g2_q    <= 10'h3FF;
      phase_q <= '0;
      rate_q  <= '0;
      carry_q <= 1'b0;
    end else if (apply) begin
      phase_q <= pending_sum_q[31:0];
      rate_q  <= rate_pending_q;
      carry_q <= pending_carry_q;
      if (pending_sum_q[32]) begin
        g1_q <= g1_step(search_g1_q);
        g2_q <= g2_step(search_g2_q);
      end else begin
        g1_q <= search_g1_q;
        g2_q <= search_g2_q;
      end
    end else if (sample_valid) begin
      phase_q <= phase_sum[31:0];
      carry_q <= phase_double_sum[32] ^ carry_q;
      if (carry_q) begin
        g1_q <= g1_step(g1_q);
        g2_q <= g2_step(g2_q);
      end
    end
  end

endmodule
