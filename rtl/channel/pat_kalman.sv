// Kalman filter on the residual phase

module pat_kalman (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kf_reset,
  input  logic        session_start,
  input  logic        unwrap_valid,
  input  logic [23:0] unwrap_phase,
  input  logic        unwrap_weak,
  input  logic [30:0] kf_q0,
  input  logic [30:0] kf_q1,
  input  logic [30:0] kf_q2,
  input  logic [30:0] kf_r,
  output logic        kf_valid,
  output logic [31:0] kf_phase,
  output logic [31:0] kf_freq,
  output logic [31:0] kf_rate,
  output logic [31:0] kf_innov
);

  // Word and operand codes
  localparam logic [3:0] X0  = 4'd0;
  localparam logic [3:0] X1  = 4'd1;
  localparam logic [3:0] X2  = 4'd2;
  localparam logic [3:0] P00 = 4'd3;
  localparam logic [3:0] P01 = 4'd4;
  localparam logic [3:0] P02 = 4'd5;
  localparam logic [3:0] P11 = 4'd6;
  localparam logic [3:0] P12 = 4'd7;
  localparam logic [3:0] P22 = 4'd8;
  localparam logic [3:0] Y   = 4'd9;
  localparam logic [3:0] S   = 4'd10;
  localparam logic [3:0] Z   = 4'd11;
  localparam logic [3:0] Q0  = 4'd12;
  localparam logic [3:0] Q1  = 4'd13;
  localparam logic [3:0] Q2  = 4'd14;
  localparam logic [3:0] R   = 4'd15;

  localparam int WORDS = 11;

  // Engine modes
  localparam logic [1:0] MODE_MULTIPLY = 2'd0;
  localparam logic [1:0] MODE_PASS     = 2'd1;
  localparam logic [1:0] MODE_DIVIDE   = 2'd2;

  // Operation kinds
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_SUB = 3'd1;
  localparam logic [2:0] OP_MAC = 3'd2;
  localparam logic [2:0] OP_MSU = 3'd3;
  localparam logic [2:0] OP_DIV = 3'd4;

  // Last steps of the prediction and of the update, counted from 0
  localparam logic [5:0] LAST_PREDICT = 6'd20;
  localparam logic [5:0] LAST_UPDATE  = 6'd34;

  // Initial words, with the covariance diagonal at 2^22, 4,096 and 1
  localparam logic [31:0] WORD_INIT [WORDS] = '{
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h4000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h1000_0000,
    32'h0000_0000,
    32'h0100_0000,
    32'h0000_0000,
    32'h0000_0000
  };

  // Steps of a run: kind, destination, c, a, b and shift, one line per step of the specification
  // A product never fetches its gain, because the division leaves it in the engine. Fields that
  // a step does not use hold X0 or Y.
  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] dest;
    logic [3:0] c;
    logic [3:0] a;
    logic [3:0] b;
    logic [4:0] shift;
  } step_t;

  localparam int STEPS = 35;

  localparam step_t PROGRAM [STEPS] = '{
    '{OP_ADD, X0,  X0,  X1,  Y,   5'd4},
    '{OP_ADD, X0,  X0,  X2,  Y,   5'd9},
    '{OP_ADD, X1,  X1,  X2,  Y,   5'd4},
    '{OP_ADD, P00, P00, P01, Y,   5'd3},
    '{OP_ADD, P00, P00, P02, Y,   5'd8},
    '{OP_ADD, P00, P00, P11, Y,   5'd8},
    '{OP_ADD, P00, P00, P12, Y,   5'd12},
    '{OP_ADD, P00, P00, P22, Y,   5'd18},
    '{OP_ADD, P01, P01, P02, Y,   5'd4},
    '{OP_ADD, P01, P01, P11, Y,   5'd4},
    '{OP_ADD, P01, P01, P12, Y,   5'd8},
    '{OP_ADD, P01, P01, P12, Y,   5'd9},
    '{OP_ADD, P01, P01, P22, Y,   5'd13},
    '{OP_ADD, P02, P02, P12, Y,   5'd4},
    '{OP_ADD, P02, P02, P22, Y,   5'd9},
    '{OP_ADD, P11, P11, P12, Y,   5'd3},
    '{OP_ADD, P11, P11, P22, Y,   5'd8},
    '{OP_ADD, P12, P12, P22, Y,   5'd4},
    '{OP_ADD, P00, P00, Q0,  Y,   5'd0},
    '{OP_ADD, P11, P11, Q1,  Y,   5'd0},
    '{OP_ADD, P22, P22, Q2,  Y,   5'd0},
    '{OP_SUB, Y,   Z,   X0,  Y,   5'd0},
    '{OP_ADD, S,   P00, R,   Y,   5'd0},
    '{OP_DIV, X0,  S,   P02, Y,   5'd0},
    '{OP_MAC, X2,  X2,  X0,  Y,   5'd0},
    '{OP_MSU, P22, P22, X0,  P02, 5'd0},
    '{OP_DIV, X0,  S,   P01, Y,   5'd0},
    '{OP_MAC, X1,  X1,  X0,  Y,   5'd0},
    '{OP_MSU, P12, P12, X0,  P02, 5'd0},
    '{OP_MSU, P11, P11, X0,  P01, 5'd0},
    '{OP_DIV, X0,  S,   P00, Y,   5'd0},
    '{OP_MAC, X0,  X0,  X0,  Y,   5'd0},
    '{OP_MSU, P02, P02, X0,  P02, 5'd0},
    '{OP_MSU, P01, P01, X0,  P01, 5'd0},
    '{OP_MSU, P00, P00, X0,  P00, 5'd0}
  };

  typedef enum logic [2:0] {
    IDLE,
    FETCH_C,
    FETCH_A,
    FETCH_B,
    START,
    WAIT,
    FINISH
  } state_t;

  state_t      state_q;
  logic [5:0]  step_q;
  logic [31:0] word_q [WORDS];

  logic [23:0] run_phase_q;
  logic        run_weak_q;

  step_t       step;
  logic [2:0]  op_kind;
  logic [3:0]  op_dest;
  logic [3:0]  op_c;
  logic [3:0]  op_a;
  logic [3:0]  op_b;
  logic [4:0]  op_shift;
  logic        op_product;
  logic [1:0]  op_mode;

  logic [3:0]  read_select;
  logic [31:0] operand;
  logic        restart;

  logic        mac_done;
  logic [31:0] mac_result;
  logic        write_result;
  logic        clear_innov;

  assign restart = kf_reset || session_start;

  // Look up the step
  assign step = PROGRAM[step_q];
  assign op_kind  = step.kind;
  assign op_dest  = step.dest;
  assign op_c     = step.c;
  assign op_a     = step.a;
  assign op_b     = step.b;
  assign op_shift = step.shift;

  // Products take the gain that the division left in the engine
  assign op_product = (op_kind == OP_MAC) || (op_kind == OP_MSU);

  always_comb begin
    case (op_kind)
      OP_DIV:  op_mode = MODE_DIVIDE;
      OP_MAC:  op_mode = MODE_MULTIPLY;
      OP_MSU:  op_mode = MODE_MULTIPLY;
      default: op_mode = MODE_PASS;
    endcase
  end

  // Select the operand for the current fetch
  always_comb begin
    case (state_q)
      FETCH_C: read_select = op_c;
      FETCH_A: read_select = op_a;
      default: read_select = op_b;
    endcase
  end

  always_comb begin
    case (read_select)
      Z:       operand = {run_phase_q, 8'd0};
      Q0:      operand = {1'b0, kf_q0};
      Q1:      operand = {1'b0, kf_q1};
      Q2:      operand = {1'b0, kf_q2};
      R:       operand = {1'b0, kf_r};
      default: operand = word_q[read_select];
    endcase
  end

  pat_mac_engine u_engine (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (restart),
    .operand (operand),
    .load_a  (state_q == FETCH_A),
    .load_b  (state_q == FETCH_B),
    .load_c  (state_q == FETCH_C),
    .start   (state_q == START),
    .mode    (op_mode),
    .negate  ((op_kind == OP_SUB) || (op_kind == OP_MSU)),
    .shift   (op_shift),
    .done    (mac_done),
    .result  (mac_result)
  );

  // Step through the prediction and the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      step_q      <= '0;
      run_phase_q <= '0;
      run_weak_q  <= 1'b0;
    end else if (restart) begin
      state_q <= IDLE;
      step_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (unwrap_valid) begin
            state_q     <= FETCH_C;
            step_q      <= 6'd0;
            run_phase_q <= unwrap_phase;
            run_weak_q  <= unwrap_weak;
          end
        end
        FETCH_C: begin
          state_q <= op_product ? FETCH_B : FETCH_A;
        end
        FETCH_A: begin
          state_q <= START;
        end
        FETCH_B: begin
          state_q <= START;
        end
        START: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (mac_done) begin
            if ((step_q == LAST_UPDATE) || ((step_q == LAST_PREDICT) && run_weak_q)) begin
              state_q <= FINISH;
            end else begin
              step_q  <= step_q + 6'd1;
              state_q <= FETCH_C;
            end
          end
        end
        FINISH: begin
          state_q <= IDLE;
          step_q  <= '0;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Write results back into the word file
  // Every word has its own clock gate, because a word is written only a few times per epoch. The
  // gate also opens during reset, so that a reset held from time zero reaches the words in
  // simulation.
  assign write_result = (state_q == WAIT) && mac_done && (op_kind != OP_DIV);
  assign clear_innov  = (state_q == FINISH) && run_weak_q;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic        word_load;
    logic [31:0] word_d;
    logic [31:0] value_q;

    assign word_load = !rst_n || restart || (write_result && (op_dest == 4'(w)))
                       || (clear_innov && (4'(w) == Y));

    always_comb begin
      if (restart) begin
        word_d = WORD_INIT[w];
      end else if (clear_innov) begin
        word_d = '0;
      end else begin
        word_d = mac_result;
      end
    end

    pat_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= WORD_INIT[w];
      end else begin
        value_q <= word_d;
      end
    end

    assign word_q[w] = value_q;
  end

  // Show the words as outputs, stable from kf_valid until the next run
  // A restart that meets a run ends it with the initial words, and the epoch still gets kf_valid,
  // so that its record is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kf_valid <= 1'b0;
    end else begin
      kf_valid <= (state_q == FINISH) || (restart && ((state_q != IDLE) || unwrap_valid));
    end
  end

  assign kf_phase = word_q[X0];
  assign kf_freq  = word_q[X1];
  assign kf_rate  = word_q[X2];
  assign kf_innov = word_q[Y];

endmodule
