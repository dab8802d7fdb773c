// APB3 master model
module pat_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Transfers are queued and run by one process, so the transfer code exists once
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } request_t;

  request_t    requests[$];
  int unsigned sent;
  int unsigned completed;
  event        requested;
  event        served;

  // Results by transfer number; status 0 done, 1 cut by presetn, 2 no pready
  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          status;
    int unsigned cycles;
  } result_t;

  result_t     results[int unsigned];

  // Bound on the access phase; a bridge that never answers is a failure
  int unsigned wait_limit;
  int unsigned timeouts;
  realtime     drive_delay;

  // Protocol fault for the first transfer, to see the assertions fire: none, setup, hold or idle
  string       fault;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    wait_limit = 400;
    drive_delay = 1.0;
    timeouts = 0;
    sent = 0;
    completed = 0;
    if (!$value$plusargs("apb_fault=%s", fault)) begin
      fault = "none";
    end
  end

  // Check the APB3 operating states at every edge out of reset
  // A transfer cut by presetn is not judged, since the master drops the bus with the reset.
  logic        last_select;
  logic        last_enable;
  logic        last_ready;
  logic        last_write;
  logic [11:0] last_address;
  logic [31:0] last_wdata;

  initial begin
    last_select = 1'b0;
    last_enable = 1'b0;
    last_ready = 1'b0;
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      last_select <= 1'b0;
      last_enable <= 1'b0;
      last_ready <= 1'b0;
    end else begin
      apb_known: assert (!$isunknown({psel, penable}))
        else $error("APB: psel %b penable %b", psel, penable);
      apb_enable_with_select: assert (!penable || psel)
        else $error("APB: penable high without psel");

      // SETUP lasts one cycle, ACCESS lasts until pready
      if (last_select && !last_enable) begin
        apb_setup_to_access: assert (psel && penable)
          else $error("APB: SETUP not followed by ACCESS (psel %b penable %b)", psel, penable);
      end
      if (last_select && last_enable && last_ready !== 1'b1) begin
        apb_access_held: assert (psel && penable)
          else $error("APB: ACCESS left before pready (psel %b penable %b)", psel, penable);
      end

      // Hold the transfer's fields from SETUP to the end of ACCESS
      if (last_select && !(last_enable && last_ready === 1'b1)) begin
        apb_fields_stable: assert (pwrite === last_write && paddr === last_address && pwdata === last_wdata)
          else $error("APB: fields changed within a transfer: pwrite %b paddr %03h pwdata %08h, were %b %03h %08h",
                      pwrite, paddr, pwdata, last_write, last_address, last_wdata);
      end

      // IDLE and the cycle after a completed transfer have penable low
      if (!last_select || (last_enable && last_ready === 1'b1)) begin
        apb_enable_low: assert (!penable)
          else $error("APB: penable high in IDLE or straight after a transfer");
      end

      last_select <= psel;
      last_enable <= penable;
      last_ready <= pready;
      last_write <= pwrite;
      last_address <= paddr;
      last_wdata <= pwdata;
    end
  end

  // Drop the bus at once while presetn is low, as a master in the same reset would
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // Serve the queue
  initial begin
    request_t    request;
    result_t     result;
    int unsigned count;
    int          status;
    forever begin
      while (requests.size() == 0) begin
        @(requested);
      end
      request = requests.pop_front();
      status = 0;
      result.rdata = '0;
      result.error = 1'b0;
      count = 0;

      // Start in the cycle after the next edge
      @(posedge pclk);
      while (presetn !== 1'b1) begin
        @(posedge pclk);
      end

      // Setup phase, driven clear of the clock edge
      #(drive_delay);
      psel = 1'b1;
      penable = (fault == "setup");
      pwrite = request.write;
      paddr = request.address;
      pwdata = request.write ? request.wdata : 32'h0;
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        status = 1;
      end else begin
        // Access phase
        #(drive_delay);
        penable = 1'b1;
        forever begin
          @(posedge pclk);
          count++;
          if (presetn !== 1'b1) begin
            status = 1;
            break;
          end
          if (pready === 1'b1) begin
            result.rdata = prdata;
            result.error = pslverr;
            break;
          end
          if (count >= wait_limit) begin
            status = 2;
            timeouts++;
            break;
          end
          if (fault == "hold") begin
            #(drive_delay);
            paddr[2] = ~paddr[2];
          end
        end
        #(drive_delay);
      end
      psel = 1'b0;
      penable = (fault == "idle");
      fault = "none";
      result.status = status;
      result.cycles = count;
      results[completed + 1] = result;
      completed++;
      ->served;
    end
  end

  // Queue one transfer and wait for its result
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int status,
                          output int unsigned cycles);
    request_t    request;
    int unsigned ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    sent++;
    ticket = sent;
    requests.push_back(request);
    ->requested;
    while (completed < ticket) begin
      @(served);
    end
    rdata = results[ticket].rdata;
    error = results[ticket].error;
    status = results[ticket].status;
    cycles = results[ticket].cycles;
    results.delete(ticket);
  endtask

endmodule
