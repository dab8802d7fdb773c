// Observable packer

module pat_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             mbist_hold,

  input  logic [3:0][63:0] obs_data,
  input  logic [3:0]       obs_valid,
  input  logic [3:0]       obs_last,
  output logic [3:0]       obs_ready,

  output logic [1:0]       buf_men,
  output logic [1:0]       buf_wen,
  output logic [1:0]       buf_ren,
  output logic [1:0][7:0]  buf_addr,
  output logic [63:0]      buf_wdata,
  input  logic [1:0][63:0] buf_rdata,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,

  output logic [3:0]       record_lost_set,
  output logic             busy
);

  // A record has 5 header words and at most 24 lags
  localparam int MAX_RECORD_WORDS = 29;
  localparam int BUFFER_WORDS = 256;
  localparam logic [8:0] ROOM_LIMIT = 9'(BUFFER_WORDS - MAX_RECORD_WORDS);
  localparam int RECORDS_PER_BUFFER = 16;
  localparam int LOST_FLAG_BIT = 61;
  localparam int QUEUE_WORDS = 4;
  localparam int FIFO_WORDS = QUEUE_WORDS - 1;

  // Channel inputs
  logic [3:0]       in_valid_q;
  logic             in_last_q;
  logic [63:0]      in_data_q;
  logic [3:0]       ready_delay1_q;
  logic [3:0]       ready_delay2_q;

  // Fill side
  logic             granted_q;
  logic [1:0]       grant_q;
  logic             first_q;
  logic             fill_sel_q;
  logic [8:0]       fill_count_q;
  logic [4:0]       fill_records_q;
  logic             taken;
  logic [63:0]      fill_word;
  logic             room;
  logic             swap;
  logic             grant_any;
  logic [1:0]       grant_next;

  // Record end list of both buffers, in stream order
  logic [31:0][7:0] end_addr_q;
  logic [4:0]       end_write_q;
  logic [4:0]       end_read_q;

  // Drain side
  logic [8:0]       drain_count_q;
  logic [8:0]       drain_addr_q;
  logic             drain_empty;
  logic             drain_read;
  logic             drain_read_last;
  logic [2:0]       credit_q;
  logic             pop;
  logic [2:0]       read_valid_q;
  logic [2:0]       read_last_q;
  logic [2:0]       read_buffer_q;
  logic             arrive;
  logic [63:0]      arrive_data;

  // Output queue
  logic [FIFO_WORDS-1:0][63:0] fifo_data_q;
  logic [FIFO_WORDS-1:0]       fifo_last_q;
  logic [1:0]       fifo_count_q;
  logic [1:0]       fifo_read_q;
  logic [1:0]       fifo_write_q;
  logic             load_output;
  logic             fifo_pop;
  logic             fifo_push;

  // Register the channel outputs at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      in_last_q  <= 1'b0;
      in_data_q  <= '0;
    end else begin
      in_valid_q <= obs_valid;
      in_last_q  <= obs_last[grant_q];
      in_data_q  <= obs_data[grant_q];
    end
  end

  // Delay the grant to match the channel's view of it
  // A word in the input register was taken if obs_ready was high two cycles before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay1_q <= '0;
      ready_delay2_q <= '0;
    end else begin
      ready_delay1_q <= obs_ready;
      ready_delay2_q <= ready_delay1_q;
    end
  end

  assign taken = granted_q && in_valid_q[grant_q] && ready_delay2_q[grant_q];

  // Fill in the channel id on the first word
  assign fill_word = first_q ? {grant_q, in_data_q[61:0]} : in_data_q;

  // Decide swap and grant
  // The round robin starts after the channel granted last, which is channel 3 after reset.
  assign drain_empty = (drain_addr_q == drain_count_q);
  assign swap = !granted_q && drain_empty && (fill_records_q != '0) && !mbist_hold;
  assign room = (fill_count_q <= ROOM_LIMIT) && (fill_records_q < 5'(RECORDS_PER_BUFFER));

  always_comb begin
    grant_any  = 1'b0;
    grant_next = grant_q;
    for (int step = 4; step >= 1; step--) begin
      if (in_valid_q[2'(grant_q + 2'(step))]) begin
        grant_any  = 1'b1;
        grant_next = 2'(grant_q + 2'(step));
      end
    end
  end

  // Receive records into the fill buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q       <= 1'b0;
      grant_q         <= 2'd3;
      first_q         <= 1'b0;
      obs_ready       <= '0;
      fill_sel_q      <= 1'b0;
      fill_count_q    <= '0;
      fill_records_q  <= '0;
      record_lost_set <= '0;
    end else begin
      record_lost_set <= '0;
      if (swap) begin
        fill_sel_q     <= !fill_sel_q;
        fill_count_q   <= '0;
        fill_records_q <= '0;
      end else if (!granted_q) begin
        if (enable && !mbist_hold && room && grant_any) begin
          granted_q             <= 1'b1;
          grant_q               <= grant_next;
          first_q               <= 1'b1;
          obs_ready[grant_next] <= 1'b1;
        end
      end else if (taken) begin
        first_q      <= 1'b0;
        fill_count_q <= fill_count_q + 9'd1;
        if (first_q && in_data_q[LOST_FLAG_BIT]) begin
          record_lost_set[grant_q] <= 1'b1;
        end
        if (in_last_q) begin
          granted_q          <= 1'b0;
          obs_ready[grant_q] <= 1'b0;
          fill_records_q     <= fill_records_q + 5'd1;
        end
      end
    end
  end

  // Keep the last address of each record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_addr_q  <= '0;
      end_write_q <= '0;
    end else if (taken && in_last_q) begin
      end_addr_q[end_write_q] <= fill_count_q[7:0];
      end_write_q             <= end_write_q + 5'd1;
    end
  end

  // Read the draining buffer while the output queue has room
  // The pop of this cycle counts, so that one word per cycle flows with four words of queue.
  assign pop = m_axis_tvalid && m_axis_tready;
  assign drain_read = !drain_empty && !mbist_hold && ((credit_q != '0) || pop);
  assign drain_read_last = (drain_addr_q[7:0] == end_addr_q[end_read_q]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count_q <= '0;
      drain_addr_q  <= '0;
      end_read_q    <= '0;
    end else if (swap) begin
      drain_count_q <= fill_count_q;
      drain_addr_q  <= '0;
    end else if (drain_read) begin
      drain_addr_q <= drain_addr_q + 9'd1;
      if (drain_read_last) begin
        end_read_q <= end_read_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 3'(QUEUE_WORDS);
    end else begin
      credit_q <= credit_q - 3'(drain_read) + 3'(pop);
    end
  end

  // Drive the buffer ports from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men   <= '0;
      buf_wen   <= '0;
      buf_ren   <= '0;
      buf_addr  <= '0;
      buf_wdata <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_sel_q == 1'(b)) begin
          buf_men[b]  <= taken && !mbist_hold;
          buf_wen[b]  <= 1'b1;
          buf_ren[b]  <= 1'b0;
          buf_addr[b] <= fill_count_q[7:0];
        end else begin
          buf_men[b]  <= drain_read;
          buf_wen[b]  <= 1'b0;
          buf_ren[b]  <= 1'b1;
          buf_addr[b] <= drain_addr_q[7:0];
        end
      end
      if (taken) begin
        buf_wdata <= fill_word;
      end
    end
  end

  // Follow each read through the buffer's two-cycle latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q  <= '0;
      read_last_q   <= '0;
      read_buffer_q <= '0;
    end else begin
      read_valid_q  <= {read_valid_q[1:0], drain_read};
      read_last_q   <= {read_last_q[1:0], drain_read && drain_read_last};
      read_buffer_q <= {read_buffer_q[1:0], !fill_sel_q};
    end
  end

  assign arrive = read_valid_q[2];
  assign arrive_data = buf_rdata[read_buffer_q[2]];

  // Queue the words ahead of the output register
  assign load_output = !m_axis_tvalid || pop;
  assign fifo_pop = load_output && (fifo_count_q != '0);
  assign fifo_push = arrive && !(load_output && (fifo_count_q == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (load_output) begin
      if (fifo_count_q != '0) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= fifo_data_q[fifo_read_q];
        m_axis_tlast  <= fifo_last_q[fifo_read_q];
      end else if (arrive) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= arrive_data;
        m_axis_tlast  <= read_last_q[2];
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data_q  <= '0;
      fifo_last_q  <= '0;
      fifo_count_q <= '0;
      fifo_read_q  <= '0;
      fifo_write_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_data_q[fifo_write_q] <= arrive_data;
        fifo_last_q[fifo_write_q] <= read_last_q[2];
        fifo_write_q              <= (fifo_write_q == 2'(FIFO_WORDS - 1)) ? 2'd0 : fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= (fifo_read_q == 2'(FIFO_WORDS - 1)) ? 2'd0 : fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // Report activity
  assign busy = granted_q || (fill_count_q != '0) || !drain_empty || (credit_q != 3'(QUEUE_WORDS));

endmodule
