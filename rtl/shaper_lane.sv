module shaper_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,
  input  logic [13:0] sample,
  input  logic [3:0]  slot,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [13:0] sat_code,
  input  logic        fifo_pop,
  output logic [31:0] rdata,
  output logic        fifo_valid,
  output logic [21:0] fifo_hit,
  output logic        fifo_drop,
  output logic        warmup
);

  localparam logic [6:0] LANE_BLOCK      = 7'(8 + LANE);
  localparam logic [4:0] OFFSET_SHAPE    = 5'h00;
  localparam logic [4:0] OFFSET_POLE     = 5'h01;
  localparam logic [4:0] OFFSET_SCALE    = 5'h02;
  localparam int         SCALE_DELAY     = 9;
  localparam int         THRESHOLD_DELAY = 10;
  localparam int         HIT_DELAY       = 6;

  // register bus
  logic       bus_lane;
  logic [4:0] bus_offset;
  logic       shape_write;
  logic       pole_write;
  logic       held_write;
  logic       shaping_write;

  assign bus_lane      = cfg_addr[11:5] == LANE_BLOCK;
  assign bus_offset    = cfg_addr[4:0];
  assign shape_write   = cfg_write && bus_lane && bus_offset == OFFSET_SHAPE;
  assign pole_write    = cfg_write && bus_lane && bus_offset == OFFSET_POLE;
  assign held_write    = cfg_write && bus_lane && (bus_offset == OFFSET_SCALE || bus_offset[4]);
  assign shaping_write = shape_write || pole_write;

  // shape, with the stored limits on R and F
  logic [5:0] rise_in;
  logic [5:0] rise_limited;
  logic [5:0] flat_room;
  logic [5:0] flat_in;
  logic [5:0] flat_limited;
  logic [5:0] rise_flat_in;
  logic [5:0] rise_flat_limited;
  logic [5:0] rise_q;
  logic [4:0] flat_q;
  logic [5:0] delay_q;
  logic [5:0] rise_flat_q;

  assign rise_in           = cfg_wdata[5:0];
  assign rise_limited      = rise_in == 6'd0 ? 6'd1 : (rise_in > 6'd32 ? 6'd32 : rise_in);
  assign flat_room         = 6'd32 - rise_limited;
  assign flat_in           = {1'b0, cfg_wdata[12:8]};
  assign flat_limited      = flat_in > flat_room ? flat_room : flat_in;
  assign rise_flat_in      = rise_limited + flat_in;
  assign rise_flat_limited = rise_flat_in > 6'd32 ? 6'd32 : rise_flat_in;

  // The configuration gates also open during reset, so that a simulation
  // that starts in reset loads the reset values at the first clock edge.
  logic shape_clk;

  clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (shape_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  always_ff @(posedge shape_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q      <= 6'd16;
      flat_q      <= 5'd8;
      delay_q     <= 6'd16;
      rise_flat_q <= 6'd24;
    end else begin
      rise_q      <= rise_limited;
      flat_q      <= flat_limited[4:0];
      delay_q     <= cfg_wdata[21:16];
      rise_flat_q <= rise_flat_limited;
    end
  end

  // pole-zero factors
  logic        pole_clk;
  logic [11:0] pole_high_q;
  logic [11:0] pole_low_q;

  clock_gate u_pole_gate (
    .clk         (clk),
    .enable      (pole_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pole_clk)
  );

  always_ff @(posedge pole_clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_high_q <= '0;
      pole_low_q  <= '0;
    end else begin
      pole_high_q <= cfg_wdata[11:0];
      pole_low_q  <= cfg_wdata[27:16];
    end
  end

  // values before the last SHAPE or POLE_ZERO write
  // A strip takes new values at its restart. Until then its samples, and
  // those already in the pipeline, use the values from before the write.
  // The register port spaces its writes far wider than the 16 edges to the
  // last restart plus the 12 stages to the trigger, so one set is enough.
  logic        earlier_clk;
  logic [5:0]  rise_earlier_q;
  logic [5:0]  delay_earlier_q;
  logic [5:0]  rise_flat_earlier_q;
  logic [11:0] pole_high_earlier_q;
  logic [11:0] pole_low_earlier_q;

  clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      (shaping_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (earlier_clk)
  );

  always_ff @(posedge earlier_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_earlier_q      <= 6'd16;
      delay_earlier_q     <= 6'd16;
      rise_flat_earlier_q <= 6'd24;
      pole_high_earlier_q <= '0;
      pole_low_earlier_q  <= '0;
    end else begin
      rise_earlier_q      <= rise_q;
      delay_earlier_q     <= delay_q;
      rise_flat_earlier_q <= rise_flat_q;
      pole_high_earlier_q <= pole_high_q;
      pole_low_earlier_q  <= pole_low_q;
    end
  end

  // held writes
  // SCALE and THRESHOLD are used late in the pipeline. Their writes wait
  // until the samples taken at the write edge reach the stage that uses them,
  // so every lane register applies from the same sample on.
  logic                     held_clk;
  logic [4:0]               held_offset_q;
  logic [17:0]              held_data_q;
  logic [THRESHOLD_DELAY:1] held_wait_q;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_write),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_offset_q <= bus_offset;
    held_data_q   <= cfg_wdata[17:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_wait_q <= '0;
    end else begin
      held_wait_q <= {held_wait_q[THRESHOLD_DELAY-1:1], held_write};
    end
  end

  // the register port spaces its accesses far wider than the wait
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_write && |held_wait_q))
        else $error("lane register write while a held write waits");
    end
  end

  // scale shifts
  logic       scale_clk;
  logic [4:0] scale_high_q;
  logic [4:0] scale_low_q;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((held_wait_q[SCALE_DELAY] && held_offset_q == OFFSET_SCALE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_high_q <= '0;
      scale_low_q  <= '0;
    end else begin
      scale_high_q <= held_data_q[4:0];
      scale_low_q  <= held_data_q[12:8];
    end
  end

  // thresholds
  logic [17:0] threshold_q [16];

  for (genvar channel = 0; channel < 16; channel++) begin : threshold
    logic        apply;
    logic        gated_clk;
    logic [17:0] value_q;

    assign apply = held_wait_q[THRESHOLD_DELAY] && held_offset_q == {1'b1, 4'(channel)};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (apply || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '1;
      end else begin
        value_q <= held_data_q;
      end
    end

    assign threshold_q[channel] = value_q;
  end

  // read answers, three cycles after the strobe
  logic        read_first_q;
  logic        read_second_q;
  logic [4:0]  read_offset_q;
  logic [4:0]  read_offset_second_q;
  logic [27:0] read_value;
  logic [27:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first_q         <= 1'b0;
      read_second_q        <= 1'b0;
      read_offset_q        <= '0;
      read_offset_second_q <= '0;
    end else begin
      read_first_q         <= cfg_read && bus_lane;
      read_second_q        <= read_first_q;
      read_offset_q        <= bus_offset;
      read_offset_second_q <= read_offset_q;
    end
  end

  always_comb begin
    read_value = '0;
    if (read_offset_second_q[4]) begin
      read_value = {10'd0, threshold_q[read_offset_second_q[3:0]]};
    end else begin
      case (read_offset_second_q)
        OFFSET_SHAPE: read_value = {6'd0, delay_q, 3'd0, flat_q, 2'd0, rise_q};
        OFFSET_POLE:  read_value = {pole_low_q, 4'd0, pole_high_q};
        OFFSET_SCALE: read_value = {15'd0, scale_low_q, 3'd0, scale_high_q};
        default:      read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_second_q ? read_value : '0;
    end
  end

  assign rdata = {4'd0, rdata_q};

  // channel pipeline
  // Stage k holds the channel of slot slot_q - (k - 1), because the slot
  // advances by one every cycle. Even slots are high gain.
  logic [3:0] slot_q;
  logic [4:0] period_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q   <= '0;
      period_q <= '0;
    end else begin
      slot_q <= slot;
      if (slot_q == 4'd15) begin
        period_q <= period_q + 5'd1;
      end
    end
  end

  // restart count m, saturating at 64
  // A write to SHAPE or POLE_ZERO marks every strip. A strip restarts when
  // its high-gain sample enters, and its low-gain sample follows that choice,
  // so both channels of a strip always restart in the same sample period.
  logic [6:0] m_ring [16];
  logic [7:0] pending_q;
  logic       input_high;
  logic [2:0] input_strip;
  logic       restart;
  logic [6:0] m_next;

  assign input_high  = !slot[0];
  assign input_strip = slot[3:1];
  assign restart     = input_high ? pending_q[input_strip] : m_ring[0] == 7'd0;
  assign m_next      = restart ? 7'd0 : (m_ring[15][6] ? m_ring[15] : m_ring[15] + 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '1;
    end else begin
      for (int strip = 0; strip < 8; strip++) begin
        if (shape_write || pole_write) begin
          pending_q[strip] <= 1'b1;
        end else if (input_high && input_strip == 3'(strip)) begin
          pending_q[strip] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        m_ring[index] <= '0;
      end
    end else begin
      m_ring[0] <= m_next;
      for (int index = 1; index < 16; index++) begin
        m_ring[index] <= m_ring[index-1];
      end
    end
  end

  // samples on the earlier values
  // current_q[k] is 1 while the channel in stage k uses the present SHAPE and
  // POLE_ZERO values. A write moves every sample in flight to the earlier set.
  logic [12:1] current_q;
  logic        input_current;

  assign input_current = input_high || !pending_q[input_strip];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '1;
    end else if (shaping_write) begin
      current_q <= '0;
    end else begin
      current_q <= {current_q[11:1], input_current};
    end
  end

  // the register port spaces its writes far wider than the 28 edges for
  // which samples can stay on the earlier set
  always_ff @(posedge clk) begin
    if (rst_n && shaping_write && (|pending_q || !(&current_q))) begin
      assert ({rise_q, delay_q, rise_flat_q, pole_high_q, pole_low_q}
              == {rise_earlier_q, delay_earlier_q, rise_flat_earlier_q, pole_high_earlier_q,
                  pole_low_earlier_q})
        else $error("lane SHAPE or POLE_ZERO write while samples still use the earlier values");
    end
  end

  logic [5:0]  rise_s1;
  logic [5:0]  rise_flat_s1;
  logic [5:0]  rise_s2;
  logic [5:0]  rise_flat_s3;
  logic [11:0] pole_high_s4;
  logic [11:0] pole_low_s4;
  logic [5:0]  delay_s12;

  assign rise_s1      = current_q[1]  ? rise_q      : rise_earlier_q;
  assign rise_flat_s1 = current_q[1]  ? rise_flat_q : rise_flat_earlier_q;
  assign rise_s2      = current_q[2]  ? rise_q      : rise_earlier_q;
  assign rise_flat_s3 = current_q[3]  ? rise_flat_q : rise_flat_earlier_q;
  assign pole_high_s4 = current_q[4]  ? pole_high_q : pole_high_earlier_q;
  assign pole_low_s4  = current_q[4]  ? pole_low_q  : pole_low_earlier_q;
  assign delay_s12    = current_q[12] ? delay_q     : delay_earlier_q;

  logic [15:0] channel_warming;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      channel_warming[index] = !m_ring[index][6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 1'b1;
    end else begin
      warmup <= |channel_warming;
    end
  end

  // history memory
  // Each cycle reads the word that the channel in stage 1 needs (x for high
  // gain, a for low gain) and writes one word: x of the strip in stage 1 when
  // it holds low gain, else a of the strip in stage 4. Every entry is read
  // at least one edge before the write that replaces it.
  logic [13:0] x_s1;
  logic [13:0] x_s2;
  logic [13:0] x_s3;
  logic [15:0] a_s4;
  logic [15:0] a_s5;
  logic [3:0]  slot_s4;
  logic [4:0]  period_s4;
  logic [8:0]  read_addr;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [15:0] read_upper_q;

  assign slot_s4   = slot_q - 4'd3;
  assign period_s4 = slot_q < 4'd3 ? period_q - 5'd1 : period_q;

  assign read_addr = slot_q[0] ? {1'b1, slot_q[3:1], period_q - rise_flat_s1[4:0]}
                               : {1'b0, slot_q[3:1], period_q - rise_s1[4:0]};

  assign write_addr = slot_q[0] ? {1'b0, slot_q[3:1], period_q}
                                : {1'b1, slot_s4[3:1], period_s4};
  assign write_data = slot_q[0] ? {2'd0, x_s1, 2'd0, x_s2}
                                : {a_s4, a_s5};

  history_ram u_history (
    .clk        (clk),
    .read_en    (1'b1),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (1'b1),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // the low-gain channel takes its halves one cycle after the high-gain one
  always_ff @(posedge clk) begin
    read_upper_q <= read_data[31:16];
  end

  // stages 1 to 3: raw sample
  always_ff @(posedge clk) begin
    x_s1 <= sample;
    x_s2 <= x_s1;
    x_s3 <= x_s2;
  end

  // masks of the delayed values and of the old sums, a stage ahead of
  // their use
  logic       x_valid_s3;
  logic       a_valid_s4;
  logic [9:5] first_q;

  always_ff @(posedge clk) begin
    x_valid_s3 <= m_ring[1] >= {1'b0, rise_s2};
    a_valid_s4 <= m_ring[2] >= {1'b0, rise_flat_s3};
    first_q    <= {first_q[8:5], m_ring[3] == 7'd0};
  end

  // stage 4: a = x - x[n-R]
  logic        high_s3;
  logic [13:0] x_delayed;
  logic [13:0] x_masked;

  assign high_s3   = !slot_q[0];
  assign x_delayed = high_s3 ? read_data[13:0] : read_upper_q[13:0];
  assign x_masked  = x_valid_s3 ? x_delayed : 14'd0;

  always_ff @(posedge clk) begin
    a_s4 <= {2'd0, x_s3} - {2'd0, x_masked};
  end

  // saturation flag of the raw sample, used for high gain only
  logic [13:4] saturated_q;

  always_ff @(posedge clk) begin
    saturated_q[4] <= x_s3 >= sat_code;
    for (int stage = 5; stage <= 13; stage++) begin
      saturated_q[stage] <= saturated_q[stage-1];
    end
  end

  // stage 5: b = a - a[n-R-F], and the channel's pole-zero factor
  logic        high_s4;
  logic [15:0] a_delayed;
  logic [15:0] a_masked;
  logic [15:0] b_s5;
  logic [11:0] pole_s5;

  assign high_s4   = slot_q[0];
  assign a_delayed = high_s4 ? read_data[15:0] : read_upper_q;
  assign a_masked  = a_valid_s4 ? a_delayed : 16'd0;

  always_ff @(posedge clk) begin
    b_s5    <= a_s4 - a_masked;
    a_s5    <= a_s4;
    pole_s5 <= high_s4 ? pole_high_s4 : pole_low_s4;
  end

  // stages 6 to 8: M*b as two 16 x 6 products, summed in halves
  // p, q and s are split the same way, into 16-bit halves with the carry
  // registered, so that no stage holds more than a 16-bit add or a 16 x 6
  // product.
  logic signed [21:0] product_low_s6;
  logic signed [21:0] product_high_s6;
  logic [16:0]        product_sum;
  logic [15:0]        pole_low_s7;
  logic               pole_carry_s7;
  logic [5:0]         low_upper_s7;
  logic [11:0]        high_upper_s7;
  logic [11:0]        pole_upper_s8;

  always_ff @(posedge clk) begin
    product_low_s6  <= $signed(b_s5) * $signed({1'b0, pole_s5[5:0]});
    product_high_s6 <= $signed(b_s5) * $signed({1'b0, pole_s5[11:6]});
  end

  assign product_sum = {1'b0, product_low_s6[15:0]} + {1'b0, product_high_s6[9:0], 6'd0};

  always_ff @(posedge clk) begin
    pole_low_s7   <= product_sum[15:0];
    pole_carry_s7 <= product_sum[16];
    low_upper_s7  <= product_low_s6[21:16];
    high_upper_s7 <= product_high_s6[21:10];
  end

  always_ff @(posedge clk) begin
    pole_upper_s8 <= {{6{low_upper_s7[5]}}, low_upper_s7} + high_upper_s7 + {11'd0, pole_carry_s7};
  end

  // stages 6 and 7: p += b
  logic [15:0] p_low_ring  [16];
  logic [15:0] p_high_ring [16];
  logic [16:0] p_low_sum;
  logic        p_carry_s6;
  logic        b_sign_s6;

  assign p_low_sum = {1'b0, first_q[5] ? 16'd0 : p_low_ring[15]} + {1'b0, b_s5};

  always_ff @(posedge clk) begin
    p_low_ring[0] <= p_low_sum[15:0];
    p_carry_s6    <= p_low_sum[16];
    b_sign_s6     <= b_s5[15];
    for (int index = 1; index < 16; index++) begin
      p_low_ring[index] <= p_low_ring[index-1];
    end
  end

  always_ff @(posedge clk) begin
    p_high_ring[0] <= (first_q[6] ? 16'd0 : p_high_ring[15])
                    + {16{b_sign_s6}} + {15'd0, p_carry_s6};
    for (int index = 1; index < 16; index++) begin
      p_high_ring[index] <= p_high_ring[index-1];
    end
  end

  // stages 8 and 9: q = p + M*b
  logic [16:0] q_low_sum;
  logic [15:0] q_low_s8;
  logic        q_carry_s8;
  logic [15:0] q_high_s9;

  assign q_low_sum = {1'b0, p_low_ring[1]} + {1'b0, pole_low_s7};

  always_ff @(posedge clk) begin
    q_low_s8   <= q_low_sum[15:0];
    q_carry_s8 <= q_low_sum[16];
  end

  always_ff @(posedge clk) begin
    q_high_s9 <= p_high_ring[1] + {{4{pole_upper_s8[11]}}, pole_upper_s8}
               + {15'd0, q_carry_s8};
  end

  // stages 9 and 10: s += q
  logic [15:0] s_low_ring  [16];
  logic [15:0] s_high_ring [16];
  logic [16:0] s_low_sum;
  logic        s_carry_s9;

  assign s_low_sum = {1'b0, first_q[8] ? 16'd0 : s_low_ring[15]} + {1'b0, q_low_s8};

  always_ff @(posedge clk) begin
    s_low_ring[0] <= s_low_sum[15:0];
    s_carry_s9    <= s_low_sum[16];
    for (int index = 1; index < 16; index++) begin
      s_low_ring[index] <= s_low_ring[index-1];
    end
  end

  always_ff @(posedge clk) begin
    s_high_ring[0] <= (first_q[9] ? 16'd0 : s_high_ring[15])
                    + q_high_s9 + {15'd0, s_carry_s9};
    for (int index = 1; index < 16; index++) begin
      s_high_ring[index] <= s_high_ring[index-1];
    end
  end

  // the channel's scale shift and threshold, a stage ahead of their use
  logic [4:0]  scale_s10;
  logic [17:0] threshold_s11;

  always_ff @(posedge clk) begin
    scale_s10     <= slot_q[0] ? scale_low_q : scale_high_q;
    threshold_s11 <= threshold_q[slot_q - 4'd9];
  end

  // stage 11: s shifted by k with one fraction bit kept for rounding
  logic [31:0]        s_full;
  logic signed [32:0] shifted_s11;

  assign s_full = {s_high_ring[0], s_low_ring[1]};

  always_ff @(posedge clk) begin
    shifted_s11 <= $signed({s_full, 1'b0}) >>> scale_s10;
  end

  // stage 12: threshold compare, and the amplitude rounded half up and
  // clamped to 18 bits
  logic [31:0] shaped;
  logic        shaped_large;
  logic        above_s12;
  logic [17:0] amplitude_s12;

  assign shaped       = shifted_s11[32:1];
  assign shaped_large = |shaped[31:18];

  always_ff @(posedge clk) begin
    above_s12 <= !shaped[31] && (shaped_large || shaped[17:0] >= threshold_s11);
    if (shaped[31]) begin
      amplitude_s12 <= '0;
    end else if (shaped_large || &shaped[17:0]) begin
      amplitude_s12 <= '1;
    end else begin
      amplitude_s12 <= shaped[17:0] + {17'd0, shifted_s11[0]};
    end
  end

  // stage 13: the high-gain result waits here for its low-gain partner
  logic        above_s13;
  logic [17:0] amplitude_s13;

  always_ff @(posedge clk) begin
    above_s13     <= above_s12;
    amplitude_s13 <= amplitude_s12;
  end

  // trigger and flat-top sample, run by the low-gain channel of each strip
  typedef struct packed {
    logic       busy;
    logic [5:0] count;
    logic       saturated;
    logic       armed_high;
    logic       armed_low;
  } strip_state_t;

  strip_state_t strip_ring [8];
  strip_state_t old_state;
  strip_state_t new_state;
  logic         low_s12;
  logic [3:0]   slot_s12;
  logic         strip_restart;
  logic         blocked;
  logic         rise;
  logic         trigger;
  logic         saturated_now;
  logic         flat_top;
  logic         hit_valid;
  logic [21:0]  hit;

  assign slot_s12      = slot_q - 4'd11;
  assign low_s12       = slot_s12[0];
  assign old_state     = strip_ring[7];
  // both channels of a strip restart together, so the low-gain count
  // stands for the strip
  assign strip_restart = m_ring[11] == 7'd0;
  assign blocked       = !m_ring[11][6];

  always_comb begin
    rise          = (above_s13 && old_state.armed_high) || (above_s12 && old_state.armed_low);
    trigger       = !old_state.busy && rise;
    saturated_now = saturated_q[13] || (old_state.busy && old_state.saturated);
    flat_top      = old_state.busy ? old_state.count == 6'd1 : trigger && delay_s12 == 6'd0;
    hit_valid     = low_s12 && flat_top && !strip_restart;
    hit           = {saturated_now, slot_s12[3:1], saturated_now ? amplitude_s12 : amplitude_s13};

    new_state.busy       = !strip_restart && (old_state.busy ? old_state.count != 6'd1
                                                             : trigger && delay_s12 != 6'd0);
    new_state.count      = old_state.busy ? old_state.count - 6'd1 : delay_s12;
    new_state.saturated  = saturated_now;
    new_state.armed_high = !blocked && !above_s13;
    new_state.armed_low  = !blocked && !above_s12;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int strip = 0; strip < 8; strip++) begin
        strip_ring[strip] <= '0;
      end
    end else if (low_s12) begin
      strip_ring[0] <= new_state;
      for (int strip = 1; strip < 8; strip++) begin
        strip_ring[strip] <= strip_ring[strip-1];
      end
    end
  end

  // stages 13 to 19: the hit waits so that it enters the FIFO exactly 20
  // edges after the low-gain sample was taken at the pins
  logic [HIT_DELAY:0] hit_valid_q;
  logic [21:0]        hit_q [HIT_DELAY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q <= '0;
    end else begin
      hit_valid_q <= {hit_valid_q[HIT_DELAY-1:0], hit_valid};
    end
  end

  always_ff @(posedge clk) begin
    hit_q[0] <= hit;
    for (int stage = 1; stage <= HIT_DELAY; stage++) begin
      hit_q[stage] <= hit_q[stage-1];
    end
  end

  hit_fifo u_fifo (
    .clk      (clk),
    .rst_n    (fifo_rst_n),
    .push     (hit_valid_q[HIT_DELAY]),
    .push_hit (hit_q[HIT_DELAY]),
    .pop      (fifo_pop),
    .valid    (fifo_valid),
    .head     (fifo_hit),
    .drop     (fifo_drop)
  );

endmodule
