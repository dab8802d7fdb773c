// Top registers and channel bus

module pat_top_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [9:0]       bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic [31:0]      bus_rdata,

  output logic [3:0]       ch_reg_sel,
  output logic [3:0]       ch_reg_write,
  output logic [3:0][5:0]  ch_reg_addr,
  output logic [3:0][31:0] ch_reg_wdata,
  input  logic [3:0][31:0] ch_reg_rdata,

  output logic [3:0]       gen_write,
  output logic [2:0]       gen_index,
  output logic [31:0]      gen_wdata,
  input  logic [3:0][31:0] gen_rdata,

  output logic             packer_enable,
  input  logic [3:0]       record_lost_set,
  input  logic             packer_busy,
  input  logic [15:0]      epoch_count,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic [13:0]      mbist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5041_0001;
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_EPOCH_COUNT = 6'h03;
  localparam logic [5:0] WORD_MBIST_STATUS = 6'h04;
  localparam logic [2:0] GEN_OFFSET_INDEX = 3'd4;
  localparam logic [5:0] CH_OFFSET_NEXT = 6'h08;
  localparam logic [2:0] READ_WAIT_CYCLES = 3'd5;

  logic [3:0]       page;
  logic [5:0]       word;
  logic             top_access;
  logic             gen_access;
  logic [1:0]       gen_channel;
  logic [3:0]       ch_access;
  logic             offset_write;
  logic [31:0]      top_rdata;

  logic [3:0]       record_lost_q;
  logic [3:0][31:0] ch_rdata_q;
  logic             reading_q;
  logic [2:0]       read_wait_q;
  logic [1:0]       read_channel_q;

  // Decode the word address
  assign page = bus_addr[9:6];
  assign word = bus_addr[5:0];
  assign top_access = (page == 4'd0);
  assign gen_access = top_access && (word[5:3] >= 3'd2) && (word[5:3] <= 3'd5) && (word[2:0] != 3'd7);
  assign gen_channel = 2'(word[5:3] - 3'd2);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ch_access[k] = (page == 4'(k + 1));
    end
  end

  // Pass generator accesses straight through
  assign gen_index = word[2:0];
  assign gen_wdata = bus_wdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gen_write[k] = bus_req && bus_write && gen_access && (gen_channel == 2'(k));
    end
  end

  // An offset write also goes to the channel's OFFSET_NEXT
  assign offset_write = bus_req && bus_write && gen_access && (gen_index == GEN_OFFSET_INDEX);

  // Read the top registers
  always_comb begin
    top_rdata = '0;
    if (gen_access) begin
      top_rdata = gen_rdata[gen_channel];
    end else begin
      case (word)
        WORD_ID: top_rdata = ID_VALUE;
        WORD_CTRL: top_rdata = {31'd0, packer_enable};
        WORD_STATUS: top_rdata = {23'd0, packer_busy, record_lost_q, 4'd0};
        WORD_EPOCH_COUNT: top_rdata = {16'd0, epoch_count};
        WORD_MBIST_STATUS: top_rdata = {16'd0, mbist_fail, mbist_done, mbist_running};
        default: top_rdata = '0;
      endcase
    end
  end

  // Write the top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_enable <= 1'b0;
      record_lost_q <= '0;
    end else begin
      if (bus_req && bus_write && top_access && (word == WORD_CTRL)) begin
        packer_enable <= bus_wdata[0];
      end
      if (bus_req && bus_write && top_access && (word == WORD_STATUS)) begin
        record_lost_q <= (record_lost_q & ~bus_wdata[7:4]) | record_lost_set;
      end else begin
        record_lost_q <= record_lost_q | record_lost_set;
      end
    end
  end

  // Drive the channel register buses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_reg_sel   <= '0;
      ch_reg_write <= '0;
      ch_reg_addr  <= '0;
      ch_reg_wdata <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ch_reg_sel[k] <= 1'b0;
        if (bus_req && ch_access[k]) begin
          ch_reg_sel[k]   <= 1'b1;
          ch_reg_write[k] <= bus_write;
          ch_reg_addr[k]  <= word;
          ch_reg_wdata[k] <= bus_wdata;
        end else if (offset_write && (gen_channel == 2'(k))) begin
          ch_reg_sel[k]   <= 1'b1;
          ch_reg_write[k] <= 1'b1;
          ch_reg_addr[k]  <= CH_OFFSET_NEXT;
          ch_reg_wdata[k] <= bus_wdata;
        end
      end
    end
  end

  // Register the channel read data at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_rdata_q <= '0;
    end else begin
      ch_rdata_q <= ch_reg_rdata;
    end
  end

  // Answer the bridge
  // A channel read is taken five edges after reg_sel is launched, one edge after the channel's
  // fixed read latency has made the data valid at its port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done       <= 1'b0;
      bus_rdata      <= '0;
      reading_q      <= 1'b0;
      read_wait_q    <= '0;
      read_channel_q <= '0;
    end else begin
      bus_done <= 1'b0;
      if (bus_req) begin
        if (top_access || (page >= 4'd5)) begin
          bus_done  <= 1'b1;
          bus_rdata <= bus_write ? '0 : top_rdata;
        end else if (bus_write) begin
          bus_done  <= 1'b1;
          bus_rdata <= '0;
        end else begin
          reading_q      <= 1'b1;
          read_wait_q    <= READ_WAIT_CYCLES;
          read_channel_q <= 2'(page - 4'd1);
        end
      end else if (reading_q) begin
        if (read_wait_q == '0) begin
          reading_q <= 1'b0;
          bus_done  <= 1'b1;
          bus_rdata <= ch_rdata_q[read_channel_q];
        end else begin
          read_wait_q <= read_wait_q - 3'd1;
        end
      end
    end
  end

endmodule
