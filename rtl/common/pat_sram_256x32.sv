// SRAM wrapper 256x32

module pat_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  localparam int WIDTH = 32;
  localparam int FOLD_WIDTH = 11;

  logic             macro_men;
  logic             macro_bist_men;
  logic [WIDTH-1:0] macro_dout;
  logic [FOLD_WIDTH-1:0] fold;
  logic [WIDTH-1:0] bypass_d;
  logic [WIDTH-1:0] bypass_q;
  logic             read_q;

  // Keep the array idle in test mode so that shift never writes it
  assign macro_men      = men && !test_mode;
  assign macro_bist_men = bist_men && !test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // Fold address and enables into the bypass word
  assign fold = {addr, men, wen, ren};

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bypass_d[i] = wdata[i] ^ fold[i % FOLD_WIDTH];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_q <= '0;
    end else begin
      bypass_q <= bypass_d;
    end
  end

  // Register read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (men && ren) || (bist_men && bist_ren);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_q) begin
      rdata <= test_mode ? bypass_q : macro_dout;
    end
  end

  // Check the BIST enable guard at the macro pins
  // An access at one edge needs A_BIST_EN unchanged from two edges before it to one edge after it.
  bist_en_guard: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(macro_men || macro_bist_men)
    || ((bist_en == $past(bist_en))
        && ($past(bist_en) == $past(bist_en, 2))
        && ($past(bist_en, 2) == $past(bist_en, 3)))
  ) else $error("A_BIST_EN changed next to a macro access");

endmodule
