// AXI4-Stream sink model
module pat_axis_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast
);

  // Ready policy: 0 always ready, 1 random with ready_percent, 2 held low, 3 periodic
  int          policy;
  int unsigned ready_percent;
  int unsigned random_state;

  // Periodic policy: low for hold_cycles, then high for pass_cycles
  int unsigned hold_cycles;
  int unsigned pass_cycles;
  int unsigned pattern_position;

  // Ready windows of the periodic policy, and those with a word taken in every cycle
  int unsigned windows;
  int unsigned full_windows;
  int unsigned window_beats;

  // Received words, with tlast in bit 64, in arrival order
  logic [64:0] words[$];
  int unsigned beats;
  int unsigned protocol_errors;
  string       first_error;

  // Previous cycle, for the stability rule
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic        tready_q;

  initial begin
    policy = 0;
    ready_percent = 100;
    random_state = 32'h1234_5678;
    beats = 0;
    protocol_errors = 0;
    first_error = "";
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    tready_q = 1'b0;
    tready = 1'b0;
    hold_cycles = 8;
    pass_cycles = 4;
    pattern_position = 0;
    windows = 0;
    full_windows = 0;
    window_beats = 0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic set_seed(input int unsigned seed);
    random_state = (seed == 0) ? 32'h9e37_79b9 : seed;
  endtask

  // Flag a protocol error once with its time
  function automatic void protocol_error(input string text);
    protocol_errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.1f ns: %s", $realtime, text);
    end
  endfunction

  always @(posedge clk) begin
    // Check tvalid and its payload hold until taken
    if (rst_n === 1'b1) begin
      if (held_valid && !tready_q) begin
        if (tvalid !== 1'b1) begin
          protocol_error("tvalid fell before the word was taken");
        end else if (tdata !== held_data || tlast !== held_last) begin
          protocol_error("tdata or tlast changed while tvalid waited");
        end
      end
      if (tvalid === 1'b1 && tready === 1'b1) begin
        words.push_back({tlast, tdata});
        beats++;
      end
      if (tvalid !== 1'b1 && tvalid !== 1'b0) begin
        protocol_error("tvalid unknown out of reset");
      end
    end
    // Count the words taken in each window of the periodic policy
    if (policy == 3 && tready === 1'b1) begin
      if (tvalid === 1'b1 && rst_n === 1'b1) begin
        window_beats++;
      end
      if (pattern_position == 0) begin
        windows++;
        if (window_beats == pass_cycles) begin
          full_windows++;
        end
        window_beats = 0;
      end
    end
    held_valid <= (rst_n === 1'b1) && (tvalid === 1'b1);
    held_data <= tdata;
    held_last <= tlast;
    tready_q <= tready;

    // Choose ready for the next cycle
    case (policy)
      0: tready <= 1'b1;
      1: tready <= (next_random() % 100) < ready_percent;
      3: begin
        tready <= (pattern_position >= hold_cycles);
        pattern_position <= (pattern_position + 1 >= hold_cycles + pass_cycles) ? 0 : pattern_position + 1;
      end
      default: tready <= 1'b0;
    endcase
  end

endmodule
