// Packer side of the record handshake
module pat_record_port #(
  parameter int LAGS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cycle,
  input  logic [63:0] obs_data,
  input  logic        obs_valid,
  input  logic        obs_last,
  output logic        obs_ready
);
  import pat_channel_bench_pkg::*;

  localparam int RECORD_WORDS = 5 + LAGS;

  // Grant policy, set by the test
  bit grant;

  // Received records and handshake errors, drained by the test
  pat_received records[$];
  string       errors[$];

  // Pending record that has no grant yet
  bit          pending;
  logic [63:0] pending_word;
  longint unsigned pending_at;
  int unsigned replacements;

  // Record being received
  bit          granted;
  bit          receiving;
  pat_received current;
  longint unsigned last_taken;

  // Grant seen by the channel, one cycle late, and the grant of the next cycle
  logic ready_before;
  logic ready_drive;

  initial begin
    grant = 1'b0;
    pending = 1'b0;
    pending_word = '0;
    pending_at = 0;
    replacements = 0;
    granted = 1'b0;
    receiving = 1'b0;
    last_taken = 0;
    ready_before = 1'b0;
    ready_drive = 1'b0;
    obs_ready = 1'b0;
  end

  function automatic void error(input string text);
    errors.push_back($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // Check that a replacing word 0 is that of the next epoch, with the drop counted
  function automatic void check_replacement(input logic [63:0] old_word, input logic [63:0] new_word);
    logic [15:0] expected_count;
    expected_count = (old_word[55:40] == 16'hffff) ? 16'hffff : old_word[55:40] + 16'd1;
    if (new_word[25:17] != old_word[25:17] + 9'd1 || !new_word[61] || new_word[55:40] != expected_count) begin
      error($sformatf("pending word 0 %016h (epoch %0d) replaced by %016h (epoch %0d, lost %0d, count %0d), expected epoch %0d with lost 1 and count %0d",
                      old_word, old_word[25:17], new_word, new_word[25:17], new_word[61], new_word[55:40],
                      9'(old_word[25:17] + 9'd1), expected_count));
    end
  endfunction

  always @(posedge clk) begin
    bit taken;
    bit ready_next;

    if (rst_n !== 1'b1) begin
      pending = 1'b0;
      granted = 1'b0;
      receiving = 1'b0;
      ready_before = 1'b0;
      ready_drive = 1'b0;
    end else begin
      taken = obs_valid && ready_before;
      ready_next = obs_ready;

      if (!receiving) begin
        if (taken) begin
          // Take word 0
          if (!granted) begin
            error("word taken without a grant");
          end
          current = new();
          current.pending_at = pending ? pending_at : cycle;
          current.taken_at = cycle;
          current.words.push_back(obs_data);
          current.epoch = obs_data[25:17];
          last_taken = cycle;
          receiving = 1'b1;
          pending = 1'b0;
          if (obs_last) begin
            error("obs_last on word 0");
          end
        end else if (obs_valid) begin
          // Hold or replace the pending record
          if (!pending) begin
            pending_at = cycle;
          end else if (obs_data != pending_word) begin
            check_replacement(pending_word, obs_data);
            replacements++;
          end
          if (obs_last) begin
            error("obs_last high with a pending word 0");
          end
          pending = 1'b1;
          pending_word = obs_data;
        end else if (pending) begin
          error($sformatf("obs_valid low while the record of epoch %0d is pending without a grant", pending_word[25:17]));
        end
      end else if (taken) begin
        if (current.words.size() < 5 && cycle != last_taken + 1) begin
          error($sformatf("gap of %0d cycles before header word %0d", cycle - last_taken - 1, current.words.size()));
        end
        current.words.push_back(obs_data);
        last_taken = cycle;
        if (obs_last) begin
          if (current.words.size() != RECORD_WORDS) begin
            error($sformatf("record of epoch %0d has %0d words, expected %0d", current.epoch, current.words.size(),
                            RECORD_WORDS));
          end
          records.push_back(current);
          receiving = 1'b0;
          granted = 1'b0;
          ready_next = 1'b0;
        end else if (current.words.size() >= RECORD_WORDS) begin
          error($sformatf("record of epoch %0d runs past %0d words without obs_last", current.epoch, RECORD_WORDS));
          receiving = 1'b0;
          granted = 1'b0;
          ready_next = 1'b0;
        end
      end

      // Raise the grant only while obs_valid is seen for a record not yet started
      if (!receiving && !granted && !taken && grant && obs_valid) begin
        ready_next = 1'b1;
        granted = 1'b1;
      end

      ready_before = obs_ready;
      ready_drive = ready_next;
    end
  end

  // Drive the grant at the falling edge, as every input of the channel
  always @(negedge clk) begin
    obs_ready = ready_drive;
  end

endmodule
