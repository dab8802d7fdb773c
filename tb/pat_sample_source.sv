// Sample stream source
module pat_sample_source
  import pat_signal_pkg::*;
(
  input  logic       clk,
  output logic [7:0] smp_data,
  output logic       smp_valid,
  output logic       smp_epoch,
  input  logic       smp_ready
);

  // Stream control, set by the test
  bit          running;
  int unsigned offer_percent;
  int unsigned epoch_length;
  int unsigned strobes_to_skip;
  int unsigned schedule[$];
  int unsigned random_state;
  pat_signal   signal;

  // Stream position
  longint unsigned next_index;
  int unsigned     epoch_position;
  longint unsigned offered_cycles;
  longint unsigned accepted_count;

  // Accepted samples in order, as {epoch, I, Q}
  logic [8:0] accepted[$];

  initial begin
    running = 1'b0;
    offer_percent = 100;
    epoch_length = 2000;
    strobes_to_skip = 0;
    random_state = 32'h2545_f491;
    signal = null;
    next_index = 0;
    epoch_position = 0;
    offered_cycles = 0;
    accepted_count = 0;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Start the stream on a fresh epoch at sample index 0
  function automatic void restart(input int unsigned length);
    epoch_length = length;
    epoch_position = 0;
    next_index = 0;
    strobes_to_skip = 0;
    schedule.delete();
    accepted.delete();
    accepted_count = 0;
    offered_cycles = 0;
  endfunction

  // Value and strobe of the sample at the current position
  function automatic logic [7:0] value_now();
    if (signal == null) begin
      return 8'h00;
    end
    return signal.value(next_index);
  endfunction

  function automatic bit strobe_now();
    return (epoch_position == 0) && (strobes_to_skip == 0);
  endfunction

  always @(posedge clk) begin
    // Take the offered sample
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      accepted.push_back({smp_epoch, smp_data});
      accepted_count++;
      if (epoch_position == 0 && strobes_to_skip != 0) begin
        strobes_to_skip--;
      end
      next_index++;
      epoch_position++;

      // Take the next epoch length from the schedule at each boundary
      if (epoch_position >= epoch_length) begin
        epoch_position = 0;
        if (schedule.size() != 0) begin
          epoch_length = schedule.pop_front();
        end
      end
    end
    if (smp_valid === 1'b1) begin
      offered_cycles++;
    end

    // Offer the next sample
    if (running && (offer_percent >= 100 || (next_random() % 100) < offer_percent)) begin
      smp_valid <= 1'b1;
      smp_data <= value_now();
      smp_epoch <= strobe_now();
    end else begin
      smp_valid <= 1'b0;
      smp_data <= 8'h00;
      smp_epoch <= 1'b0;
    end
  end

endmodule
