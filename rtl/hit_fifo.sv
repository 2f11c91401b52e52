module hit_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [21:0] push_hit,
  input  logic        pop,
  output logic        valid,
  output logic [21:0] head,
  output logic        drop
);

  // Entries shift towards entry 0 on a pop, so the head is a register.
  logic [3:0]  occupied_q;
  logic [21:0] entry_q [4];
  logic [3:0]  occupied_next;
  logic [21:0] entry_next [4];
  logic        placed;

  // a pop at the same edge does not make room
  assign drop = push && occupied_q[3];

  always_comb begin
    occupied_next = occupied_q;
    entry_next    = entry_q;
    placed        = 1'b0;
    if (pop) begin
      occupied_next = {1'b0, occupied_q[3:1]};
      entry_next[0] = entry_q[1];
      entry_next[1] = entry_q[2];
      entry_next[2] = entry_q[3];
    end
    if (push && !occupied_q[3]) begin
      for (int index = 0; index < 4; index++) begin
        if (!placed && !occupied_next[index]) begin
          occupied_next[index] = 1'b1;
          entry_next[index]    = push_hit;
          placed               = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_q <= '0;
      for (int index = 0; index < 4; index++) begin
        entry_q[index] <= '0;
      end
    end else begin
      occupied_q <= occupied_next;
      entry_q    <= entry_next;
    end
  end

  assign valid = occupied_q[0];
  assign head  = entry_q[0];

endmodule
