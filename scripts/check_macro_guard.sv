// BIST enable guard at the macro pins

// Bound into every SRAM macro of a netlist, where the wrapper's own assertion is gone. An
// access at one edge needs A_BIST_EN unchanged from two edges before it to one edge after
// it. The check rests while the core reset named by CHECK_RESET is asserted, as the
// wrapper's assertion does, because a reset may drop A_BIST_EN at once.
module check_macro_guard (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN
);

  logic       access_q;
  logic [2:0] enable_q;
  logic [1:0] filled_q;

  initial begin
    filled_q = '0;
  end

  always @(posedge A_CLK) begin
    if (`CHECK_RESET && access_q && filled_q == 2'd3
        && !(A_BIST_EN == enable_q[0] && enable_q[0] == enable_q[1] && enable_q[1] == enable_q[2])) begin
      $error("A_BIST_EN changed next to a macro access at %m");
    end
    access_q <= A_MEN || A_BIST_MEN;
    enable_q <= {enable_q[1:0], A_BIST_EN};
    filled_q <= filled_q == 2'd3 ? filled_q : filled_q + 2'd1;
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist check_macro_guard u_check_guard (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist check_macro_guard u_check_guard (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist check_macro_guard u_check_guard (.*);
