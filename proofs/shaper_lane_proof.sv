module shaper_lane_proof;

  // two solver steps to a clock cycle, so that the clock gates work as latches
  reg start = 1'b1;
  reg clk = 1'b0;

  always @($global_clock) begin
    start <= 1'b0;
    clk   <= !clk;
  end

  // the slot counts from any phase, as the sample bus must deliver it
  reg [3:0] slot;

  always @(posedge clk) begin
    slot <= slot + 4'd1;
  end

  (* anyseq *) reg rst_n;
  (* anyseq *) reg fifo_rst_n;
  wire trigger;

  miter u_miter (
    .in_clk        (clk),
    .in_rst_n      (rst_n),
    .in_fifo_rst_n (fifo_rst_n),
    .in_scan_en    (1'b0),
    .in_slot       (slot),
    .trigger       (trigger)
  );

  // both copies start in one state with the reset asserted
  always @* begin
    if (start) begin
      assume (!rst_n);
      assume (!trigger);
    end else begin
      assert (!trigger);
    end
  end

endmodule
