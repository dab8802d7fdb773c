// MBIST controller, March C-

module pat_mbist_ctrl (
  input  logic            clk,
  // Also sampled as data, to lower the buffers' bist_en one edge after the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic            test_mode,
  input  logic            run,

  output logic [3:0]      ch_mbist_en,
  output logic [3:0]      ch_mbist_men,
  output logic [3:0]      ch_mbist_wen,
  output logic [3:0]      ch_mbist_ren,
  output logic [3:0][7:0] ch_mbist_addr,
  output logic [3:0]      ch_mbist_wdata,
  output logic [3:0]      ch_mbist_cmp,
  output logic [3:0]      ch_mbist_expect,
  output logic [3:0]      ch_mbist_clear,
  input  logic [3:0][2:0] ch_mbist_fail,

  output logic            buf_bist_en,
  output logic            buf_bist_men,
  output logic            buf_bist_wen,
  output logic            buf_bist_ren,
  output logic [7:0]      buf_bist_addr,
  output logic            buf_bist_wdata,
  input  logic [1:0][63:0] buf_rdata,

  output logic            hold,
  output logic            running,
  output logic            done,
  output logic [13:0]     fail
);

  localparam logic [2:0] TOP_GROUP = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [11:0] ENABLE_GUARD = 12'd8;
  localparam logic [11:0] MARCH_CYCLES = 12'd2560;
  localparam logic [11:0] TOP_HOLD_AHEAD = 12'd4;

  logic        run_sync;
  logic [1:0]  settle_q;
  logic        run_prev_q;
  logic        start;
  logic        abort;
  logic        aborting_q;

  logic [2:0]  group_q;
  logic [11:0] time_q;
  logic [11:0] enable_on;
  logic [11:0] march_start;
  logic [11:0] march_end;
  logic [11:0] enable_off;
  logic [11:0] hold_off;
  logic [11:0] group_end;
  logic        top_group;
  logic        march_window;

  logic [2:0]  element_q;
  logic [7:0]  index_q;
  logic        second_q;
  logic        down;
  logic        single;
  logic        command_read;
  logic        command_bit;
  logic        command_expect;
  logic [7:0]  command_addr;

  logic [3:0]  collect_q;
  logic [3:0][2:0] fail_in_q;
  logic [2:0]  compare_q;
  logic [2:0]  expect_q;
  logic [1:0]  buffer_mismatch;

  // Synchronize the run bit from the TAP
  // In test mode the input is held low, so capture never samples tck data.
  pat_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run && !test_mode),
    .q     (run_sync)
  );

  // Track the run bit once the synchronizer has refilled after reset
  // The previous value starts at 1, so a run bit left high across a reset starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q   <= '0;
      run_prev_q <= 1'b1;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end else begin
      run_prev_q <= run_sync;
    end
  end

  assign start = !running && (settle_q == 2'd3) && run_sync && !run_prev_q;
  assign abort = running && (settle_q == 2'd3) && !run_sync && !aborting_q;

  // Place the events of the current group
  // The top group starts with the functional buffer accesses held for a few cycles before bist_en rises.
  assign top_group = (group_q == TOP_GROUP);
  assign enable_on = top_group ? TOP_HOLD_AHEAD : 12'd0;
  assign march_start = enable_on + ENABLE_GUARD;
  assign march_end = march_start + MARCH_CYCLES;
  assign enable_off = march_end + ENABLE_GUARD;
  assign hold_off = enable_off + ENABLE_GUARD;
  assign group_end = hold_off + enable_on - 12'd1;
  assign march_window = running && (time_q >= march_start) && (time_q < march_end);

  // Step through the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      done       <= 1'b0;
      aborting_q <= 1'b0;
      group_q    <= '0;
      time_q     <= '0;
    end else if (start) begin
      running    <= 1'b1;
      done       <= 1'b0;
      aborting_q <= 1'b0;
      group_q    <= '0;
      time_q     <= '0;
    end else if (running) begin
      if (abort) begin
        aborting_q <= 1'b1;
      end
      // End the group in its last cycle, also when the abort comes in that cycle
      if (time_q == group_end) begin
        time_q <= '0;
        if (aborting_q || abort || top_group) begin
          running <= 1'b0;
          done    <= !(aborting_q || abort);
        end else begin
          group_q <= group_q + 3'd1;
        end
      end else if (abort && (time_q < march_end)) begin
        time_q <= march_end;
      end else begin
        time_q <= time_q + 12'd1;
      end
    end
  end

  // Walk the March C- elements
  // Elements 1 to 4 read and then write each address, elements 0 and 5 do one operation.
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign single = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
  assign command_read = (element_q == LAST_ELEMENT) || (!single && !second_q);
  assign command_bit = (element_q == 3'd1) || (element_q == 3'd3);
  assign command_expect = (element_q == 3'd2) || (element_q == 3'd4);
  assign command_addr = down ? ~index_q : index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      index_q   <= '0;
      second_q  <= 1'b0;
    end else if (!march_window) begin
      element_q <= '0;
      index_q   <= '0;
      second_q  <= 1'b0;
    end else if (single || second_q) begin
      second_q <= 1'b0;
      index_q  <= index_q + 8'd1;
      if (index_q == 8'hFF) begin
        element_q <= element_q + 3'd1;
      end
    end else begin
      second_q <= 1'b1;
    end
  end

  // Drive the channel commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_mbist_en     <= '0;
      ch_mbist_men    <= '0;
      ch_mbist_wen    <= '0;
      ch_mbist_ren    <= '0;
      ch_mbist_addr   <= '0;
      ch_mbist_wdata  <= '0;
      ch_mbist_cmp    <= '0;
      ch_mbist_expect <= '0;
      ch_mbist_clear  <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ch_mbist_men[k]   <= 1'b0;
        ch_mbist_cmp[k]   <= 1'b0;
        ch_mbist_clear[k] <= 1'b0;
        if (running && (group_q == 3'(k))) begin
          if (time_q == enable_on) begin
            ch_mbist_en[k] <= !aborting_q && !abort;
          end
          if (time_q == enable_off) begin
            ch_mbist_en[k] <= 1'b0;
          end
          if (time_q == 12'd1) begin
            ch_mbist_clear[k] <= 1'b1;
          end
          if (march_window && !abort) begin
            ch_mbist_men[k]    <= 1'b1;
            ch_mbist_wen[k]    <= !command_read;
            ch_mbist_ren[k]    <= command_read;
            ch_mbist_addr[k]   <= command_addr;
            ch_mbist_wdata[k]  <= command_bit;
            ch_mbist_cmp[k]    <= command_read;
            ch_mbist_expect[k] <= command_expect;
          end
        end
      end
    end
  end

  // Drive the top buffers' BIST commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold           <= 1'b0;
      buf_bist_men   <= 1'b0;
      buf_bist_wen   <= 1'b0;
      buf_bist_ren   <= 1'b0;
      buf_bist_addr  <= '0;
      buf_bist_wdata <= 1'b0;
    end else begin
      buf_bist_men <= 1'b0;
      if (running && top_group) begin
        if (time_q == 12'd0) begin
          hold <= 1'b1;
        end
        if (time_q == hold_off) begin
          hold <= 1'b0;
        end
        if (march_window && !abort) begin
          buf_bist_men   <= 1'b1;
          buf_bist_wen   <= !command_read;
          buf_bist_ren   <= command_read;
          buf_bist_addr  <= command_addr;
          buf_bist_wdata <= command_bit;
        end
      end
    end
  end

  // Lower the buffers' bist_en one edge after a reset
  // The commands clear with the reset itself, so both enables are already low when bist_en falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_bist_en <= 1'b0;
    end else if (running && top_group && (time_q == enable_on)) begin
      buf_bist_en <= !aborting_q && !abort;
    end else if (running && top_group && (time_q == enable_off)) begin
      buf_bist_en <= 1'b0;
    end
  end

  // Compare the buffers' read data three edges after the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= '0;
      expect_q  <= '0;
    end else begin
      compare_q <= {compare_q[1:0], march_window && !abort && top_group && command_read};
      expect_q  <= {expect_q[1:0], command_expect};
    end
  end

  assign buffer_mismatch[0] = |(buf_rdata[0] ^ {64{expect_q[2]}});
  assign buffer_mismatch[1] = |(buf_rdata[1] ^ {64{expect_q[2]}});

  // Register the channels' fail bits at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_in_q <= '0;
    end else begin
      fail_in_q <= ch_mbist_fail;
    end
  end

  // Collect the sticky fail bits of each group from its first command on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_q <= '0;
      fail      <= '0;
    end else if (start) begin
      collect_q <= '0;
      fail      <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (running && (group_q == 3'(k)) && (time_q == march_start)) begin
          collect_q[k] <= 1'b1;
        end
        if (collect_q[k]) begin
          fail[3*k +: 3] <= fail[3*k +: 3] | fail_in_q[k];
        end
      end
      if (compare_q[2]) begin
        fail[13:12] <= fail[13:12] | buffer_mismatch;
      end
    end
  end

endmodule
