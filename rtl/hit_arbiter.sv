module hit_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   fifo_valid,
  input  logic [175:0] fifo_hit,
  input  logic         hold,
  output logic [7:0]   fifo_pop,
  output logic         grant_valid,
  output logic [2:0]   grant_lane,
  output logic [21:0]  grant_hit
);

  logic [2:0] last_q;
  logic       found;
  logic [2:0] chosen;

  // round robin, starting after the last lane granted
  always_comb begin
    found  = 1'b0;
    chosen = last_q;
    for (int step = 1; step <= 8; step++) begin
      if (!found && fifo_valid[3'(last_q + 3'(step))]) begin
        found  = 1'b1;
        chosen = 3'(last_q + 3'(step));
      end
    end
  end

  assign grant_valid = found && !hold;
  assign grant_lane  = chosen;
  assign grant_hit   = fifo_hit[22*chosen +: 22];

  always_comb begin
    fifo_pop = '0;
    fifo_pop[chosen] = grant_valid;
  end

  // lane 0 comes first after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 3'd7;
    end else if (grant_valid) begin
      last_q <= chosen;
    end
  end

endmodule
