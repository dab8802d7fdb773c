// APB3 slave and core bridge

module pat_apb_slave (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        core_ready,
  output logic        bus_req,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    APB_SETTLE,
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  localparam logic [3:0] FIRST_UNMAPPED_PAGE = 4'h5;

  apb_state_t  apb_state_q;
  logic [1:0]  apb_settle_q;
  logic        req_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        access_error;
  logic        start;

  logic        hold_write_q;
  logic [9:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [31:0] hold_rdata_q;

  core_state_t core_state_q;
  logic [2:0]  core_settle_q;
  logic        core_ready_q;
  logic        req_seen_low_q;
  logic        ack_q;
  logic        req_sync;

  // Synchronize the acknowledge and the core reset state into pclk
  // In test mode the synchronizer inputs are held low, so capture never samples the other clock.
  pat_sync #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({ack_q && !test_mode, core_ready_q && !test_mode}),
    .q     ({ack_sync, ready_sync})
  );

  // Decode errors answered in pclk
  assign access_error = (paddr[1:0] != 2'b00)
                        || (paddr[11:8] >= FIRST_UNMAPPED_PAGE)
                        || !ready_sync;

  // Take a transfer in its access phase, once the last acknowledge is withdrawn
  assign start = (apb_state_q == APB_IDLE) && psel && penable && !ack_sync;

  // Run the pclk side of the handshake
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_state_q  <= APB_SETTLE;
      apb_settle_q <= '0;
      req_q        <= 1'b0;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
      prdata       <= '0;
    end else begin
      case (apb_state_q)
        // Let the synchronizers refill after reset
        APB_SETTLE: begin
          apb_settle_q <= apb_settle_q + 2'd1;
          if (apb_settle_q == 2'd2) begin
            apb_state_q <= APB_IDLE;
          end
        end

        APB_IDLE: begin
          if (start) begin
            if (access_error) begin
              pready      <= 1'b1;
              pslverr     <= 1'b1;
              prdata      <= '0;
              apb_state_q <= APB_DONE;
            end else begin
              req_q       <= 1'b1;
              apb_state_q <= APB_WAIT;
            end
          end
        end

        APB_WAIT: begin
          if (!ready_sync) begin
            req_q       <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
            prdata      <= '0;
            apb_state_q <= APB_DONE;
          end else if (ack_sync && !test_mode) begin
            req_q       <= 1'b0;
            pready      <= 1'b1;
            prdata      <= hold_write_q ? '0 : hold_rdata_q;
            apb_state_q <= APB_DONE;
          end
        end

        APB_DONE: begin
          pready      <= 1'b0;
          pslverr     <= 1'b0;
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  // Load the request holding registers
  // They have no reset, so that a reset of either domain never changes what the core samples.
  always_ff @(posedge pclk) begin
    if (start && !access_error) begin
      hold_write_q <= pwrite;
      hold_addr_q  <= paddr[11:2];
      hold_wdata_q <= pwdata;
    end
  end

  // Synchronize the request into the core
  pat_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_q && !test_mode),
    .q     (req_sync)
  );

  // Mark the core out of reset eight cycles after its release
  // The delay stretches even the shortest core reset to four pclk periods, so the pclk side always
  // sees it and withdraws a request that the reset has orphaned.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle_q <= '0;
      core_ready_q  <= 1'b0;
    end else begin
      if (core_settle_q != 3'd7) begin
        core_settle_q <= core_settle_q + 3'd1;
      end
      core_ready_q <= (core_settle_q == 3'd7);
    end
  end

  assign core_ready = core_ready_q;

  // Require the request low once since reset
  // The synchronizer reads low while it refills after reset, so only its outputs after the settle
  // count are trusted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen_low_q <= 1'b0;
    end else if (core_ready_q && !req_sync) begin
      req_seen_low_q <= 1'b1;
    end
  end

  // Run the core side of the handshake
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_IDLE;
      ack_q        <= 1'b0;
      bus_req      <= 1'b0;
      bus_write    <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
    end else begin
      bus_req <= 1'b0;
      case (core_state_q)
        // Take no held data in test mode, where the synchronizer holds a scanned value
        CORE_IDLE: begin
          if (req_sync && req_seen_low_q && !test_mode) begin
            bus_req      <= 1'b1;
            bus_write    <= hold_write_q;
            bus_addr     <= hold_addr_q;
            bus_wdata    <= hold_wdata_q;
            core_state_q <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (bus_done) begin
            ack_q        <= 1'b1;
            core_state_q <= CORE_ACK;
          end
        end

        // Hold the acknowledge until the request falls (CORE_ACK)
        default: begin
          if (!req_sync) begin
            ack_q        <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read data for the pclk side
  always_ff @(posedge core_clk) begin
    if ((core_state_q == CORE_BUSY) && bus_done) begin
      hold_rdata_q <= bus_rdata;
    end
  end

endmodule
