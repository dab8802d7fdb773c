// Sample input and fan-out

module pat_sample_input (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      smp_data,
  input  logic            smp_valid,
  input  logic            smp_epoch,
  output logic            smp_ready,

  output logic            sample_valid,
  output logic            sample_epoch,
  output logic [15:0]     epoch_count,
  output logic [15:0]     epoch_count_next,
  output logic [15:0]     epoch_count_after,
  input  logic [3:0]      code_chip,
  input  logic [3:0]      code_load,

  output logic [3:0][7:0] ch_smp_data,
  output logic [3:0]      ch_smp_valid,
  output logic [3:0]      ch_smp_epoch,
  output logic [3:0]      ch_code_chip,
  output logic [3:0]      ch_code_load
);

  logic [7:0] sample_data_q;
  logic       accept;

  // Signal ready from the first edge out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
    end
  end

  assign accept = smp_valid && smp_ready;

  // Register the sample at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_epoch  <= 1'b0;
      sample_data_q <= '0;
    end else begin
      sample_valid <= accept;
      sample_epoch <= accept && smp_epoch;
      if (accept) begin
        sample_data_q <= smp_data;
      end
    end
  end

  // Count the accepted strobes
  // The next two counts are kept in their own registers, so that the generators compare without an adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count       <= 16'd0;
      epoch_count_next  <= 16'd1;
      epoch_count_after <= 16'd2;
    end else if (sample_epoch) begin
      epoch_count       <= epoch_count_next;
      epoch_count_next  <= epoch_count_after;
      epoch_count_after <= epoch_count_after + 16'd1;
    end
  end

  // Fan the sample out to the channels with their chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_smp_data  <= '0;
      ch_smp_valid <= '0;
      ch_smp_epoch <= '0;
      ch_code_chip <= '0;
      ch_code_load <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ch_smp_valid[k] <= sample_valid;
        ch_smp_epoch[k] <= sample_epoch;
        ch_code_load[k] <= code_load[k];
        if (sample_valid) begin
          ch_smp_data[k]  <= sample_data_q;
          ch_code_chip[k] <= code_chip[k];
        end
      end
    end
  end

endmodule
