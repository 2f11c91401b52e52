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

endmodule
