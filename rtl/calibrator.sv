module calibrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        grant_valid,
  input  logic [2:0]  grant_lane,
  input  logic [21:0] grant_hit,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        hold,
  output logic [31:0] rdata,
  output logic        cal_valid,
  output logic [5:0]  cal_strip,
  output logic [19:0] cal_energy
);

endmodule
