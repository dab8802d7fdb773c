// Phase unwrap

module pat_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unwrap_reset,
  input  logic        session_start,
  input  logic [24:0] mag_threshold,
  input  logic [11:0] slip_threshold,
  input  logic        cordic_valid,
  input  logic [11:0] cordic_phase,
  input  logic [24:0] cordic_mag,
  output logic        unwrap_valid,
  output logic [23:0] unwrap_phase,
  output logic        weak_epoch,
  output logic        slip
);

  logic        pending;
  logic        pending_weak;
  logic        primed;
  logic [11:0] last_phase;
  logic [1:0]  difference_top;
  logic [1:0]  excess_forward;
  logic [1:0]  excess_backward;
  logic        over_forward;
  logic        over_backward;
  logic        over_threshold;
  logic        wrap_up;
  logic        wrap_down;
  logic [11:0] turns;
  logic [11:0] turns_up;
  logic [11:0] turns_down;
  logic [11:0] turns_next;
  logic        clear;

  // Judge the epoch
  // The weak compare is registered ahead of the update so that only the difference, the slip
  // compare and the accumulate share the update cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_weak <= 1'b0;
    end else begin
      pending <= cordic_valid;
      if (cordic_valid) begin
        pending_weak <= cordic_mag < mag_threshold;
      end
    end
  end

  // Wrap the difference
  // The low 12 bits of the unwrapped phase always equal the last accepted phase, so they serve
  // as that phase, and the accumulate reduces to a carry of -1, 0 or +1 into the upper half.
  assign last_phase     = unwrap_phase[11:0];
  assign turns          = unwrap_phase[23:12];
  assign difference_top = 2'(({1'b0, cordic_phase} - {1'b0, last_phase}) >> 11);

  // Compare both senses of the difference with the threshold
  // Each sense is a three-operand sum (phase - phase - threshold - 1) whose top bits give the
  // compare, so the compare runs beside the subtract instead of after it. The sign of the
  // difference picks the sense at the end.
  assign excess_forward  = 2'(({2'b0, cordic_phase} + {2'b0, ~last_phase} + {2'b0, ~slip_threshold}
                              + 14'd1) >> 12);
  assign excess_backward = 2'(({2'b0, last_phase} + {2'b0, ~cordic_phase} + {2'b0, ~slip_threshold}
                              + 14'd1) >> 12);
  assign over_forward    = excess_forward[1] | (difference_top[1] & excess_forward[0]);
  assign over_backward   = excess_backward[1] | (~difference_top[1] & excess_backward[0]);
  assign over_threshold  = difference_top[0] ? over_backward : over_forward;

  // Carry into the upper half
  assign wrap_up    = difference_top == 2'b10;
  assign wrap_down  = difference_top == 2'b01;
  assign turns_up   = turns + 12'd1;
  assign turns_down = turns - 12'd1;

  // Select the carry as an and-or, which keeps both increments ahead of the select
  assign turns_next = ({12{wrap_up}} & turns_up)
                    | ({12{wrap_down}} & turns_down)
                    | ({12{~wrap_up & ~wrap_down}} & turns);

  // Update or hold
  assign clear = unwrap_reset | session_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed       <= 1'b0;
      unwrap_phase <= '0;
      unwrap_valid <= 1'b0;
      weak_epoch   <= 1'b0;
      slip         <= 1'b0;
    end else begin
      unwrap_valid <= pending;
      if (pending) begin
        weak_epoch <= pending_weak;
        slip       <= primed & ~pending_weak & over_threshold;
      end
      if (clear) begin
        primed       <= 1'b0;
        unwrap_phase <= '0;
      end else if (pending && !pending_weak) begin
        primed <= 1'b1;
        if (primed) begin
          unwrap_phase <= {turns_next, cordic_phase};
        end else begin
          unwrap_phase <= {{12{cordic_phase[11]}}, cordic_phase};
        end
      end
    end
  end

endmodule
