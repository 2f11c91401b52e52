module shaper_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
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

endmodule
