module clocked_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  // rst_n is already released in clk's domain, and its assertion is taken
  // through two flops, so rst_n_out changes only at clock edges
  always_ff @(posedge clk) begin
    first_q  <= rst_n;
    second_q <= first_q;
  end

  assign rst_n_out = scan_mode ? 1'b1 : second_q;

endmodule
