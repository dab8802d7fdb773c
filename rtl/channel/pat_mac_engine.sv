// Sequential multiply-accumulate and divide engine

module pat_mac_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [31:0] operand,
  input  logic        load_a,
  input  logic        load_b,
  input  logic        load_c,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic        negate,
  input  logic [4:0]  shift,
  output logic        done,
  output logic [31:0] result
);

  // Operation modes
  localparam logic [1:0] MODE_MULTIPLY = 2'd0;
  localparam logic [1:0] MODE_PASS     = 2'd1;
  localparam logic [1:0] MODE_DIVIDE   = 2'd2;

  // Fraction bits dropped from every product and added to every dividend
  localparam int FRACTION = 26;
  localparam int HEAD = 32 - FRACTION;

  typedef enum logic [2:0] {
    IDLE,
    ITERATE,
    ACCUMULATE,
    NEGATE,
    DIVIDE,
    MAGNITUDE,
    SIGN
  } state_t;

  state_t      state_q;
  logic [4:0]  count_q;
  logic        pass_q;
  logic        negate_q;
  logic [31:0] a_q;
  logic [31:0] c_q;
  logic [33:0] acc_q;
  logic [31:0] low_q;
  logic [33:0] addend_q;
  logic        carry_in_q;
  logic [34:0] total_q;
  logic        overflow_q;
  logic        negative_q;

  logic [2:0]  booth;
  logic        booth_pass;
  logic        booth_negate;
  logic [31:0] multiplicand;
  logic        digit_zero;
  logic        digit_two;
  logic        invert;
  logic [33:0] multiple;
  logic [33:0] partial_sum;
  logic        fits;

  logic [33:0] window;
  logic        round;
  logic        overflow;
  logic [33:0] term;
  logic        carry;
  logic [34:0] total_sum;

  // Recode the multiplier bits of the next step (radix-4 Booth)
  // The adder's second operand is prepared one cycle ahead in addend_q, so that its carry chain
  // starts at a register. A pass operation only shifts, so its digits are forced to zero.
  always_comb begin
    if (state_q == IDLE) begin
      booth        = {low_q[1:0], 1'b0};
      booth_pass   = (mode == MODE_PASS);
      booth_negate = negate;
    end else begin
      booth        = {low_q[3:2], low_q[1]};
      booth_pass   = pass_q;
      booth_negate = negate_q;
    end
  end

  // Choose the multiple for the next cycle's state
  always_comb begin
    multiplicand = a_q;
    digit_zero   = 1'b1;
    digit_two    = 1'b0;
    invert       = 1'b0;
    case (state_q)
      IDLE, ITERATE: begin
        if ((state_q == IDLE) && (mode == MODE_DIVIDE)) begin
          digit_zero = 1'b0;
          invert     = a_q[31];
        end else begin
          digit_zero = booth_pass || (booth == 3'b000) || (booth == 3'b111);
          digit_two  = (booth == 3'b011) || (booth == 3'b100);
          invert     = !digit_zero && (booth[2] ^ booth_negate);
        end
      end
      NEGATE: begin
        multiplicand = c_q[31] ? 32'd0 : c_q;
        digit_zero   = 1'b0;
        invert       = 1'b1;
      end
      DIVIDE: begin
        digit_zero = 1'b0;
        invert     = 1'b1;
      end
      MAGNITUDE: begin
        multiplicand = {1'b0, low_q[31] ? 31'h7fff_ffff : low_q[30:0]};
        digit_zero   = 1'b0;
        invert       = negate_q;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (digit_zero) begin
      multiple = '0;
    end else if (digit_two) begin
      multiple = {multiplicand[31], multiplicand, 1'b0};
    end else begin
      multiple = {{2{multiplicand[31]}}, multiplicand};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_q   <= '0;
      carry_in_q <= 1'b0;
    end else begin
      addend_q   <= invert ? ~multiple : multiple;
      carry_in_q <= invert;
    end
  end

  // Share one adder between the Booth steps, the division steps and the negations
  assign partial_sum = acc_q + addend_q + {33'd0, carry_in_q};
  assign fits        = !partial_sum[33];

  // Pick the result window out of the 66-bit product register
  // An odd pass shift starts from a x 2^33, so every pass leaves its window in acc_q.
  always_comb begin
    if (!pass_q) begin
      window   = {acc_q[27:0], low_q[31:FRACTION]};
      round    = low_q[FRACTION-1];
      overflow = !((&acc_q[33:27]) || !(|acc_q[33:27]));
    end else begin
      window   = acc_q;
      round    = low_q[31];
      overflow = 1'b0;
    end
  end

  // Add the accumulator and round, or subtract for a negated pass
  assign term      = (pass_q && negate_q) ? ~window : window;
  assign carry     = (pass_q && negate_q) ? 1'b1 : round;
  assign total_sum = {{3{c_q[31]}}, c_q} + {term[33], term} + {34'd0, carry};

  // Sequence the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      count_q  <= '0;
      pass_q   <= 1'b0;
      negate_q <= 1'b0;
      done     <= 1'b0;
    end else if (clear) begin
      state_q <= IDLE;
      count_q <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            pass_q   <= (mode == MODE_PASS);
            negate_q <= negate;
            if (mode == MODE_DIVIDE) begin
              state_q  <= NEGATE;
              negate_q <= a_q[31];
            end else if (mode == MODE_MULTIPLY) begin
              state_q <= ITERATE;
              count_q <= 5'd15;
            end else if (shift == 5'd0) begin
              state_q <= ACCUMULATE;
            end else begin
              state_q <= ITERATE;
              count_q <= {1'b0, shift[4:1]} + {4'd0, shift[0]} - 5'd1;
            end
          end
        end
        ITERATE: begin
          count_q <= count_q - 5'd1;
          if (count_q == 5'd0) begin
            state_q <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          state_q <= IDLE;
          done    <= 1'b1;
        end
        NEGATE: begin
          state_q <= DIVIDE;
          count_q <= 5'd31;
        end
        DIVIDE: begin
          count_q <= count_q - 5'd1;
          if (count_q == 5'd0) begin
            state_q <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state_q <= SIGN;
        end
        SIGN: begin
          state_q <= IDLE;
          done    <= 1'b1;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Load operands
  // A division leaves its divisor, then its quotient, in the multiplicand register, so the
  // products that follow use the quotient without a reload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
    end else if (load_a) begin
      a_q <= operand;
    end else if (state_q == NEGATE) begin
      a_q <= c_q[31] ? 32'd0 : c_q;
    end else if (state_q == MAGNITUDE) begin
      a_q <= {1'b0, low_q[31] ? 31'h7fff_ffff : low_q[30:0]};
    end else if (state_q == SIGN) begin
      a_q <= partial_sum[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_q <= '0;
    end else if (load_c) begin
      c_q <= operand;
    end
  end

  // Keep the product, or the remainder and quotient, in the accumulator and low registers
  // A pass operation starts from a x 2^32, or a x 2^33 for an odd shift, and shifts it right two
  // bits per cycle. A division keeps its next trial remainder in the accumulator, with the next
  // dividend bit already shifted in, so the adder takes acc_q without a multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
      low_q <= '0;
    end else if (load_b) begin
      low_q <= operand;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            acc_q <= '0;
            if (mode == MODE_PASS) begin
              acc_q <= shift[0] ? {a_q[31], a_q, 1'b0} : {{2{a_q[31]}}, a_q};
              low_q <= '0;
            end
          end
        end
        ITERATE: begin
          acc_q <= {{2{partial_sum[33]}}, partial_sum[33:2]};
          low_q <= {partial_sum[1:0], low_q[31:2]};
        end
        NEGATE: begin
          acc_q <= {{(33-FRACTION){1'b0}}, partial_sum[31:HEAD-1]};
          low_q <= {partial_sum[HEAD-2:0], {(FRACTION+1){1'b0}}};
        end
        DIVIDE: begin
          acc_q <= {2'd0, fits ? partial_sum[30:0] : acc_q[30:0], low_q[31]};
          low_q <= {low_q[30:0], fits};
        end
        MAGNITUDE: begin
          acc_q <= '0;
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the sum for saturation in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q    <= '0;
      overflow_q <= 1'b0;
      negative_q <= 1'b0;
    end else if (state_q == ACCUMULATE) begin
      total_q    <= total_sum;
      overflow_q <= overflow;
      negative_q <= acc_q[33];
    end
  end

  // Saturate the sum to 32 bits
  always_comb begin
    if (overflow_q) begin
      result = negative_q ? 32'h8000_0000 : 32'h7fff_ffff;
    end else if (!total_q[34] && (|total_q[33:31])) begin
      result = 32'h7fff_ffff;
    end else if (total_q[34] && !(&total_q[33:31])) begin
      result = 32'h8000_0000;
    end else begin
      result = total_q[31:0];
    end
  end

endmodule
