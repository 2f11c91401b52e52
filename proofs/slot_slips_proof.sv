module slot_slips_proof;

  // two solver steps to a clock cycle, so that the clock gate works as a latch
  reg start = 1'b1;
  reg clk = 1'b0;

  always @($global_clock) begin
    start <= 1'b0;
    clk   <= !clk;
  end

  (* anyseq *) reg       core_rst_n;
  (* anyseq *) reg [3:0] sample_slot;

  // wiring as in brander_sem; the register port inputs of reg_bridge and the
  // events of the other counters are free
  wire         core_reset_n;
  wire         core_reset_clocked_n;
  wire         slot_slip;
  wire         cfg_write;
  wire [11:0]  cfg_addr;
  wire [159:0] counter_q;

  // the exposed array holds counter 0 in its top word, so SLOT_SLIPS
  // (counter 4) is the bottom one
  wire [31:0]  slips = counter_q[31:0];

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  clocked_reset u_core_reset_clocked (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_clocked_n)
  );

  sample_input u_sample_input (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .sample_slot (sample_slot),
    .time_sync   (1'b0),
    .slot_slip   (slot_slip)
  );

  reg_bridge u_reg_bridge (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .bus_rst_n (core_reset_clocked_n),
    .scan_en   (1'b0),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .slot_slip (slot_slip),
    .counter_q (counter_q)
  );

  // edges since core_rst_n rose, up to 4
  reg [2:0] edges_out;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edges_out <= 3'd0;
    end else if (edges_out < 3'd4) begin
      edges_out <= edges_out + 3'd1;
    end
  end

  // The first sample is taken at the second edge after core_rst_n rises, and
  // every later sample is compared with the one before it.
  reg [3:0] previous_slot;
  reg       slipped;

  always @(posedge clk) begin
    previous_slot <= sample_slot;
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slipped <= 1'b0;
    end else begin
      slipped <= edges_out >= 3'd2 && sample_slot != previous_slot + 4'd1;
    end
  end

  // state before the last edge
  reg        counted;
  reg        written;
  reg        slip_due;
  reg [31:0] slips_before;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= edges_out >= 3'd2;
    end
  end

  always @(posedge clk) begin
    written      <= cfg_write && cfg_addr == 12'h014;
    slip_due     <= slipped;
    slips_before <= slips;
  end

  always @* begin
    if (start) begin
      assume (!core_rst_n);
    end

    if (counted && !written) begin
      saturation_never_decreases: assert (slips >= slips_before);
      if (slips_before == 32'hFFFF_FFFF) begin
        saturation_holds: assert (slips == 32'hFFFF_FFFF);
      end else begin
        increment_exact: assert (slips == slips_before + {31'd0, slip_due});
      end
    end

    if (counted && written) begin
      same_edge_clears: assert (slips == 32'd0);
    end

    // the first sample was taken at the second edge, and its slip, if any,
    // would be counted at the third
    if (edges_out == 3'd3) begin
      first_sample_uncounted: assert (slips == 32'd0);
    end
  end

endmodule
