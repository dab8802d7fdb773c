// IEEE 1149.1 TAP master model
module pat_tap_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // Operations are queued and run by one process
  typedef enum int {
    TAP_RESET,
    TAP_IDLE,
    TAP_IR,
    TAP_DR
  } operation_t;

  typedef struct {
    operation_t  operation;
    logic [63:0] data;
    int unsigned length;
    int unsigned pause_after;
  } request_t;

  request_t    requests[$];
  int unsigned sent;
  int unsigned completed;
  event        requested;
  event        served;
  logic [63:0] results[int unsigned];

  // Set by trst_n; an operation in progress then stops at its next clock
  bit aborted;

  // tdo is 0 outside Shift-IR and Shift-DR
  int unsigned tdo_errors;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    aborted = 1'b0;
    tdo_errors = 0;
    sent = 0;
    completed = 0;
  end

  always @(negedge trst_n) begin
    aborted = 1'b1;
  end

  // Serve the queue
  initial begin
    request_t    request;
    bit          unused;
    bit          bit_out;
    logic [63:0] captured;
    forever begin
      while (requests.size() == 0) begin
        @(requested);
      end
      request = requests.pop_front();
      captured = '0;
      case (request.operation)
        // Reach Run-Test/Idle from any state
        TAP_RESET: begin
          aborted = 1'b0;
          repeat (6) begin
            clock(1'b1, 1'b0, unused);
          end
          clock(1'b0, 1'b0, unused);
        end

        // Stay in Run-Test/Idle
        TAP_IDLE: begin
          for (int unsigned count = 0; count < request.length && !aborted; count++) begin
            clock(1'b0, 1'b0, unused);
            if (unused !== 1'b0 && !aborted) begin
              tdo_errors++;
            end
          end
        end

        // Shift through the instruction or the selected data register, LSB first
        default: begin
          if (!aborted) begin
            clock(1'b1, 1'b0, unused);
            if (request.operation == TAP_IR) begin
              clock(1'b1, 1'b0, unused);
            end
            clock(1'b0, 1'b0, unused);
            clock(1'b0, 1'b0, unused);
            for (int unsigned index = 0; index < request.length && !aborted; index++) begin
              clock(index == request.length - 1 || index + 1 == request.pause_after, request.data[index], bit_out);
              captured[index] = bit_out;

              // Pause in the middle: Exit1, two cycles of Pause, Exit2, back to Shift
              if (index + 1 == request.pause_after && index != request.length - 1) begin
                clock(1'b0, 1'b0, unused);
                clock(1'b0, 1'b0, unused);
                clock(1'b1, 1'b0, unused);
                clock(1'b0, 1'b0, unused);
              end
            end
            if (!aborted) begin
              clock(1'b1, 1'b0, unused);
              clock(1'b0, 1'b0, unused);
            end
          end
        end
      endcase
      results[completed + 1] = captured;
      completed++;
      ->served;
    end
  end

  // Drive TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic run(input operation_t operation, input logic [63:0] data, input int unsigned length,
                     output logic [63:0] captured, input int unsigned pause_after = 0);
    request_t    request;
    int unsigned ticket;
    request.operation = operation;
    request.data = data;
    request.length = length;
    request.pause_after = pause_after;
    sent++;
    ticket = sent;
    requests.push_back(request);
    ->requested;
    while (completed < ticket) begin
      @(served);
    end
    captured = results[ticket];
    results.delete(ticket);
  endtask

  task automatic reset_logic();
    logic [63:0] unused;
    run(TAP_RESET, '0, 0, unused);
  endtask

  task automatic idle(input int unsigned count);
    logic [63:0] unused;
    run(TAP_IDLE, '0, count, unused);
  endtask

  task automatic shift_ir(input logic [63:0] data, input int unsigned length, output logic [63:0] captured,
                          input int unsigned pause_after = 0);
    run(TAP_IR, data, length, captured, pause_after);
  endtask

  task automatic shift_dr(input logic [63:0] data, input int unsigned length, output logic [63:0] captured,
                          input int unsigned pause_after = 0);
    run(TAP_DR, data, length, captured, pause_after);
  endtask

endmodule
