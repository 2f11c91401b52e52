// timestamp is (e - e_s) in the cycle after edge e, where e_s is the last
// edge at which time_sync was high at the pin
module time_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_q,
  output logic [47:0] timestamp
);

  logic [47:0] count_q;

  // sync_q rises one edge after the pin edge, so the count restarts at one
  // and the cycle that sees sync_q reads zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (sync_q) begin
      count_q <= 48'd1;
    end else begin
      count_q <= count_q + 48'd1;
    end
  end

  assign timestamp = sync_q ? 48'd0 : count_q;

endmodule
