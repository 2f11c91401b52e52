module cal_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic [31:0] read_data_q;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro's controls move only with the rising edge of clk. A change
  // while clk is low, such as a reset's assertion, could meet its setup
  // window and write another word. The check starts at the first edge.
  logic clock_seen_q;

  always_ff @(posedge clk) begin
    clock_seen_q <= 1'b1;
  end

  always @(enable or write or addr) begin
    assert (clk !== 1'b0 || !clock_seen_q)
      else $error("cal_ram enable, write or address changed while clk was low");
  end

  // capture at the pin row
  always_ff @(posedge clk) begin
    read_data_q <= macro_dout;
  end

  assign read_data = read_data_q;

endmodule
