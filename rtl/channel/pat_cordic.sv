// Vectoring CORDIC

module pat_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peak_valid,
  input  logic [23:0] peak_i,
  input  logic [23:0] peak_q,
  output logic        cordic_valid,
  output logic [11:0] cordic_phase,
  output logic [24:0] cordic_mag
);

  localparam int ITERATIONS = 14;
  localparam int HALF = 13;

  logic               busy;
  logic [1:0]         step;
  logic               finish;
  logic [3:0]         iteration;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic               negative;
  logic [25:0]        x_term;
  logic [25:0]        y_term;
  logic               x_carry;
  logic               y_carry;
  logic [HALF:0]      x_low_sum;
  logic [HALF:0]      y_low_sum;
  logic [15:0]        angle;
  logic [15:0]        step_angle;
  logic signed [25:0] start_x;
  logic signed [25:0] start_y;

  // Look up the arctangent step
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd16384;
      4'd1:    step_angle = 16'd9672;
      4'd2:    step_angle = 16'd5110;
      4'd3:    step_angle = 16'd2594;
      4'd4:    step_angle = 16'd1302;
      4'd5:    step_angle = 16'd652;
      4'd6:    step_angle = 16'd326;
      4'd7:    step_angle = 16'd163;
      4'd8:    step_angle = 16'd81;
      4'd9:    step_angle = 16'd41;
      4'd10:   step_angle = 16'd20;
      4'd11:   step_angle = 16'd10;
      4'd12:   step_angle = 16'd5;
      4'd13:   step_angle = 16'd3;
      default: step_angle = 16'd0;
    endcase
  end

  // Fold into the right half plane
  always_comb begin
    if (peak_i[23]) begin
      start_x = -26'(signed'(peak_i));
      start_y = -26'(signed'(peak_q));
    end else begin
      start_x = 26'(signed'(peak_i));
      start_y = 26'(signed'(peak_q));
    end
  end

  // Add the low halves with their carries in
  assign x_low_sum = {1'b0, x[HALF-1:0]} + {1'b0, x_term[HALF-1:0]} + {{HALF{1'b0}}, negative};
  assign y_low_sum = {1'b0, y[HALF-1:0]} + {1'b0, y_term[HALF-1:0]} + {{HALF{1'b0}}, ~negative};

  // Iterate in three cycles: shift, low half, high half
  // A 26-bit barrel shift and a 26-bit add do not fit one cycle at the slow corner, and neither
  // does a 26-bit add after the state multiplexers, so each iteration shifts in one cycle and adds
  // 13 bits per cycle with a registered carry. The shift cycle also applies the rotation direction
  // as a ones' complement, and the low half adds it back as a carry in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      finish    <= 1'b0;
      iteration <= '0;
      x         <= '0;
      y         <= '0;
      negative  <= 1'b0;
      x_term    <= '0;
      y_term    <= '0;
      x_carry   <= 1'b0;
      y_carry   <= 1'b0;
      angle     <= '0;
    end else begin
      finish <= 1'b0;
      if (peak_valid) begin
        busy      <= 1'b1;
        step      <= 2'd0;
        iteration <= '0;
        x         <= start_x;
        y         <= start_y;
        angle     <= '0;
      end else if (busy) begin
        case (step)
          2'd0: begin
            step     <= 2'd1;
            negative <= y[25];
            x_term   <= 26'(y >>> iteration) ^ {26{y[25]}};
            y_term   <= 26'(x >>> iteration) ^ {26{~y[25]}};
          end
          2'd1: begin
            step           <= 2'd2;
            x[HALF-1:0]    <= x_low_sum[HALF-1:0];
            y[HALF-1:0]    <= y_low_sum[HALF-1:0];
            x_carry        <= x_low_sum[HALF];
            y_carry        <= y_low_sum[HALF];
            angle          <= angle + (step_angle ^ {16{negative}}) + {15'd0, negative};
          end
          default: begin
            step        <= 2'd0;
            x[25:HALF]  <= x[25:HALF] + x_term[25:HALF] + {12'd0, x_carry};
            y[25:HALF]  <= y[25:HALF] + y_term[25:HALF] + {12'd0, y_carry};
            iteration   <= iteration + 4'd1;
            if (iteration == 4'(ITERATIONS - 1)) begin
              busy   <= 1'b0;
              finish <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_valid <= 1'b0;
      cordic_phase <= '0;
      cordic_mag   <= '0;
    end else begin
      cordic_valid <= finish;

      // Round the phase to 12 bits
      if (finish) begin
        cordic_phase <= angle[15:4] + {11'd0, angle[3]};
        cordic_mag   <= x[24:0];
      end
    end
  end

endmodule
