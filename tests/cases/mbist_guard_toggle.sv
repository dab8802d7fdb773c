// Macro access beside a change of A_BIST_EN

module mbist_guard_toggle;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        men = 1'b0;
  logic        bist_en = 1'b0;
  logic [31:0] dout;

  always #5 clk = !clk;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(men), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(8'h00), .A_DIN(32'h0), .A_DLY(1'b1),
    .A_DOUT(dout), .A_BM({32{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'h00), .A_BIST_DIN(32'h0), .A_BIST_BM({32{1'b1}})
  );

  // Read once, then raise A_BIST_EN at the next edge
  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    men = 1'b1;
    @(negedge clk);
    men = 1'b0;
    bist_en = 1'b1;
    repeat (6) @(negedge clk);
    $display("mbist_guard_toggle: no guard error");
    $finish;
  end
endmodule
