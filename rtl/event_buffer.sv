module event_buffer #(
  parameter int CLUSTERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        close_valid,
  input  logic [47:0] close_stamp,
  input  logic        close_hits_lost,
  input  logic        pair_valid,
  input  logic [63:0] pair_word,
  input  logic [3:0]  pair_index,
  input  logic        record_done,
  input  logic [4:0]  record_pairs,
  input  logic        record_front_overflow,
  input  logic        record_back_overflow,
  output logic [63:0] event_data,
  output logic        event_valid,
  input  logic        event_ready,
  output logic        window_accepted,
  output logic        window_dropped
);

  localparam int          LATENCY    = 32;
  localparam logic [10:0] RECORD_MAX = 11'(1 + CLUSTERS);

  typedef struct packed {
    logic        accepted;
    logic        memory;
    logic [9:0]  base;
    logic [47:0] stamp;
    logic        hits_lost;
    logic        dropped;
  } context_t;

  typedef struct packed {
    logic valid;
    logic memory;
    logic from_header;
    logic counted;
  } stream_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_COUNT,
    READ_PAIRS
  } read_state_t;

  // pointers, 10 bits so that a full memory differs from an empty one
  logic [1:0][9:0] committed_q;
  logic [1:0][9:0] read_pointer_q;

  // window admission
  logic          write_turn_q;
  logic          decide_parity_q;
  logic          lost_pending_q;
  logic          dropped_pending_q;
  logic          accepted_q;
  logic          dropped_q;
  logic [9:0]    turn_used;
  logic          room;
  context_t [1:0] context_q;

  // record writer
  logic          stream_parity_q;
  context_t      stream_context;
  logic [3:0]    header_stage_q;
  logic [63:0]   header_q;
  logic          header_memory_q;
  logic          header_accepted_q;
  logic [9:0]    header_base_q;
  logic          header_write;
  logic [1:0]    pair_write;
  logic [1:0]    write_next;
  logic [1:0][8:0]  write_address_next;
  logic [1:0][63:0] write_data_next;
  logic [1:0]       write_q;
  logic [1:0][8:0]  write_address_q;
  logic [1:0][63:0] write_data_q;
  logic             commit_now;

  // reader
  read_state_t   read_state_q;
  logic          read_turn_q;
  logic [4:0]    remaining_q;
  logic [1:0]    header_full_q;
  logic [1:0][63:0] header_word_q;
  logic [1:0]    prefetch1_q;
  logic [1:0]    prefetch2_q;
  stream_t       stream1_q;
  stream_t       stream2_q;
  logic [1:0]    available;
  logic [2:0]    occupancy;
  logic          space;
  logic          other_turn;
  logic          issue_from_header;
  logic          issue_header_read;
  logic          issue_pair;
  logic          issue;
  logic [1:0]    prefetch;
  logic [1:0]    read_enable;
  logic [1:0][63:0] read_data;
  logic [4:0]    arriving_count;
  logic [63:0]   push_word;

  // output register and skid entries
  logic          output_valid_q;
  logic [63:0]   output_data_q;
  logic [1:0]    skid_count_q;
  logic [2:0][63:0] skid_q;
  logic          push;
  logic          pop;

  logic [1:0] write_clk;
  logic       header_clk;
  logic       context_clk;
  logic       record_clk;
  logic       queue_clk;

  // admission at close
  assign turn_used = committed_q[write_turn_q] - read_pointer_q[write_turn_q];
  assign room      = (11'd512 - 11'(turn_used)) >= RECORD_MAX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn_q      <= 1'b0;
      decide_parity_q   <= 1'b0;
      lost_pending_q    <= 1'b0;
      dropped_pending_q <= 1'b0;
      accepted_q        <= 1'b0;
      dropped_q         <= 1'b0;
    end else begin
      accepted_q <= close_valid && room;
      dropped_q  <= close_valid && !room;
      if (close_valid) begin
        decide_parity_q <= !decide_parity_q;
        if (room) begin
          write_turn_q      <= !write_turn_q;
          lost_pending_q    <= 1'b0;
          dropped_pending_q <= 1'b0;
        end else begin
          lost_pending_q    <= lost_pending_q || close_hits_lost;
          dropped_pending_q <= 1'b1;
        end
      end
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // Two windows overlap in the writer, so each has its own context, chosen
  // by a parity that the admission and the pair stream each keep.
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_q <= '0;
    end else begin
      context_q[decide_parity_q].accepted  <= room;
      context_q[decide_parity_q].memory    <= write_turn_q;
      context_q[decide_parity_q].base      <= committed_q[write_turn_q];
      context_q[decide_parity_q].stamp     <= close_stamp;
      context_q[decide_parity_q].hits_lost <= lost_pending_q || close_hits_lost;
      context_q[decide_parity_q].dropped   <= dropped_pending_q;
    end
  end

  // pair words and the header
  assign stream_context = context_q[stream_parity_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_parity_q <= 1'b0;
      header_stage_q  <= '0;
    end else begin
      header_stage_q <= {header_stage_q[2:0], record_done};
      if (record_done) begin
        stream_parity_q <= !stream_parity_q;
      end
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    header_q          <= {1'b1, record_pairs, record_front_overflow, record_back_overflow,
                          stream_context.hits_lost, stream_context.dropped, 6'd0, stream_context.stamp};
    header_memory_q   <= stream_context.memory;
    header_accepted_q <= stream_context.accepted;
    header_base_q     <= stream_context.base;
  end

  // Pair k goes to base + 1 + k in the slot of its front cluster, and the
  // header follows two edges after the last slot.
  assign header_write = header_stage_q[0] && header_accepted_q;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      pair_write[memory]         = pair_valid && stream_context.accepted && stream_context.memory == 1'(memory);
      write_next[memory]         = 1'b0;
      write_address_next[memory] = '0;
      write_data_next[memory]    = '0;
      if (pair_write[memory]) begin
        write_next[memory]         = 1'b1;
        write_address_next[memory] = 9'(stream_context.base + 10'd1 + 10'(pair_index));
        write_data_next[memory]    = pair_word;
      end
      if (header_write && header_memory_q == 1'(memory)) begin
        write_next[memory]         = 1'b1;
        write_address_next[memory] = header_base_q[8:0];
        write_data_next[memory]    = header_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= write_next;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : writer
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next[memory]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[memory])
    );

    always_ff @(posedge write_clk[memory]) begin
      write_address_q[memory] <= write_address_next[memory];
      write_data_q[memory]    <= write_data_next[memory];
    end
  end

  // commit
  assign commit_now = header_stage_q[3] && header_accepted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q <= '0;
    end else if (commit_now) begin
      committed_q[header_memory_q] <= header_base_q + 10'd1 + 10'(header_q[62:58]);
    end
  end

  // reader
  assign other_turn = !read_turn_q;
  assign occupancy  = 3'(output_valid_q) + 3'(skid_count_q) + 3'(stream1_q.valid) + 3'(stream2_q.valid);
  assign space      = occupancy <= 3'd3;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      available[memory] = committed_q[memory] != read_pointer_q[memory];
    end
  end

  // The reader waits whenever the writer uses the memory. A header is read
  // ahead from the memory that is not being streamed, so that the next
  // record can start without a gap.
  assign issue_from_header = read_state_q == READ_IDLE && header_full_q[read_turn_q] && space;
  assign issue_header_read = read_state_q == READ_IDLE && !header_full_q[read_turn_q]
                          && !prefetch1_q[read_turn_q] && !prefetch2_q[read_turn_q]
                          && available[read_turn_q] && !write_q[read_turn_q] && space;
  assign issue_pair        = read_state_q == READ_PAIRS && !write_q[read_turn_q] && space;
  assign issue             = issue_from_header || issue_header_read || issue_pair;

  always_comb begin
    prefetch = '0;
    prefetch[other_turn] = !header_full_q[other_turn] && !prefetch1_q[other_turn]
                        && !prefetch2_q[other_turn] && available[other_turn]
                        && !write_q[other_turn];
    read_enable = prefetch;
    read_enable[read_turn_q] = issue_header_read || issue_pair;
  end

  assign arriving_count = read_data[read_turn_q][62:58];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state_q   <= READ_IDLE;
      read_turn_q    <= 1'b0;
      remaining_q    <= '0;
      read_pointer_q <= '0;
      header_full_q  <= '0;
      prefetch1_q    <= '0;
      prefetch2_q    <= '0;
      stream1_q      <= '0;
      stream2_q      <= '0;
    end else begin
      prefetch1_q <= prefetch;
      prefetch2_q <= prefetch1_q;
      for (int memory = 0; memory < 2; memory++) begin
        if (read_enable[memory]) begin
          read_pointer_q[memory] <= read_pointer_q[memory] + 10'd1;
        end
        if (prefetch2_q[memory]) begin
          header_full_q[memory] <= 1'b1;
        end
      end

      stream1_q.valid       <= issue;
      stream1_q.memory      <= read_turn_q;
      stream1_q.from_header <= issue_from_header;
      stream1_q.counted     <= issue_header_read;
      stream2_q             <= stream1_q;

      case (read_state_q)
        READ_IDLE: begin
          if (issue_from_header) begin
            header_full_q[read_turn_q] <= 1'b0;
            remaining_q <= header_word_q[read_turn_q][62:58];
            if (header_word_q[read_turn_q][62:58] == 5'd0) begin
              read_turn_q <= !read_turn_q;
            end else begin
              read_state_q <= READ_PAIRS;
            end
          end else if (issue_header_read) begin
            read_state_q <= READ_COUNT;
          end
        end
        READ_COUNT: begin
          if (stream2_q.valid && stream2_q.counted) begin
            remaining_q <= arriving_count;
            if (arriving_count == 5'd0) begin
              read_turn_q  <= !read_turn_q;
              read_state_q <= READ_IDLE;
            end else begin
              read_state_q <= READ_PAIRS;
            end
          end
        end
        default: begin
          if (issue_pair) begin
            remaining_q <= remaining_q - 5'd1;
            if (remaining_q == 5'd1) begin
              read_turn_q  <= !read_turn_q;
              read_state_q <= READ_IDLE;
            end
          end
        end
      endcase
    end
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (|prefetch2_q),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      if (prefetch2_q[memory]) begin
        header_word_q[memory] <= read_data[memory];
      end
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : reader
    event_ram u_ram (
      .clk        (clk),
      .enable     (write_q[memory] || read_enable[memory]),
      .write      (write_q[memory]),
      .addr       (write_q[memory] ? write_address_q[memory] : read_pointer_q[memory][8:0]),
      .write_data (write_data_q[memory]),
      .read_data  (read_data[memory])
    );
  end

  // output register and three skid entries
  assign push      = stream2_q.valid;
  assign pop       = output_valid_q && event_ready;
  assign push_word = stream2_q.from_header ? header_word_q[stream2_q.memory] : read_data[stream2_q.memory];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      skid_count_q   <= '0;
    end else if (!output_valid_q || pop) begin
      if (skid_count_q != 2'd0) begin
        output_valid_q <= 1'b1;
        skid_count_q   <= skid_count_q - 2'd1 + 2'(push);
      end else begin
        output_valid_q <= push;
      end
    end else begin
      skid_count_q <= skid_count_q + 2'(push);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!output_valid_q || pop) begin
      if (skid_count_q != 2'd0) begin
        output_data_q <= skid_q[0];
        skid_q[0]     <= skid_q[1];
        skid_q[1]     <= skid_q[2];
        if (push) begin
          skid_q[skid_count_q - 2'd1] <= push_word;
        end
      end else if (push) begin
        output_data_q <= push_word;
      end
    end else if (push) begin
      skid_q[skid_count_q] <= push_word;
    end
  end

  assign event_data      = output_data_q;
  assign event_valid     = output_valid_q;
  assign window_accepted = accepted_q;
  assign window_dropped  = dropped_q;

  // fixed latency from close to commit
  logic [LATENCY-3:0] close_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_age_q <= '0;
    end else begin
      close_age_q <= {close_age_q[LATENCY-4:0], accepted_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (commit_now == close_age_q[LATENCY-3])
        else $error("a record did not commit exactly %0d cycles after its close", LATENCY);
      assert (!(header_write && pair_write[header_memory_q]))
        else $error("header and pair word written to one memory in one cycle");
    end
  end

endmodule
