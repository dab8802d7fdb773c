// IEEE 1149.1 test access port

module pat_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        run,
  input  logic        core_ready,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1504_1001;
  localparam int STATUS_BITS = 17;

  logic [3:0]              state_q;
  logic [3:0]              state_next;
  logic [3:0]              ir_shift_q;
  logic [3:0]              ir_q;
  logic [31:0]             dr_shift_q;
  logic [STATUS_BITS-1:0]  status_sync;
  logic                    select_idcode;
  logic                    select_ctrl;
  logic                    select_status;

  // Synchronize the core status into tck
  // In test mode the inputs are held low, so capture never samples core data.
  pat_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({core_ready, mbist_fail, mbist_done, mbist_running} & {STATUS_BITS{!test_mode}}),
    .q     (status_sync)
  );

  // Follow TMS through the controller states
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Decode the instruction
  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_ctrl = (ir_q == IR_MBIST_CTRL);
  assign select_status = (ir_q == IR_MBIST_STATUS);

  // Capture and shift the instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_q <= IDCODE_VALUE;
      end else if (select_status) begin
        dr_shift_q <= {15'd0, status_sync};
      end else if (select_ctrl) begin
        dr_shift_q <= {31'd0, run};
      end else begin
        dr_shift_q <= '0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift_q <= {tdi, dr_shift_q[31:1]};
      end else if (select_status) begin
        dr_shift_q[STATUS_BITS-1:0] <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
      end else begin
        dr_shift_q[0] <= tdi;
      end
    end
  end

  // Update the instruction and the run bit on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_q <= IR_IDCODE;
      run  <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
      run  <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end else if ((state_q == UPDATE_DR) && select_ctrl) begin
      run <= dr_shift_q[0];
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_shift_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
