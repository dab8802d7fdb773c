// Channel bench definitions
package pat_channel_bench_pkg;
  import pat_channel_model_pkg::*;

  // Register addresses
  localparam logic [5:0] CH_CTRL = 6'h00;
  localparam logic [5:0] CH_STATUS = 6'h01;
  localparam logic [5:0] CH_EPOCH_LIMIT = 6'h02;
  localparam logic [5:0] CH_RECIP = 6'h03;
  localparam logic [5:0] CH_MAG_THRESHOLD = 6'h04;
  localparam logic [5:0] CH_MODEL_WR_IDX = 6'h06;
  localparam logic [5:0] CH_EPOCH_IDX = 6'h07;
  localparam logic [5:0] CH_LOSS_COUNT = 6'h0A;
  localparam logic [5:0] CH_KF_Q0 = 6'h0C;
  localparam logic [5:0] CH_KF_Q1 = 6'h0D;
  localparam logic [5:0] CH_KF_Q2 = 6'h0E;
  localparam logic [5:0] CH_KF_R = 6'h0F;
  localparam logic [5:0] CH_MEM_ADDR = 6'h10;
  localparam logic [5:0] CH_MEM_CTRL = 6'h11;
  localparam logic [5:0] CH_MEM_DATA_LO = 6'h12;
  localparam logic [5:0] CH_MEM_DATA_HI = 6'h13;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] CTRL_KF_RESET = 32'h10;
  localparam logic [31:0] STATUS_UNDERRUN = 32'h01;
  localparam logic [31:0] STATUS_RECORD_LOST = 32'h10;

  localparam int DELAY_MEMORY = 0;
  localparam int PHASE_MEMORY = 1;

  // A record as taken from the channel's ports
  class pat_received extends pat_record;
    longint unsigned pending_at;
    longint unsigned taken_at;

    function new();
      super.new();
      pending_at = 0;
      taken_at = 0;
    endfunction

    function automatic logic [8:0] index();
      return words[0][25:17];
    endfunction

    function automatic bit lost();
      return words[0][61];
    endfunction

    function automatic logic [15:0] loss_count();
      return words[0][55:40];
    endfunction

    function automatic bit underrun();
      return words[0][59];
    endfunction

    function automatic int peak_lag();
      return int'(words[1][63:56]);
    endfunction
  endclass

endpackage
