module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan mode holds the reset released, so that the chains alone set every
  // flop behind it
  assign rst_n_out = scan_mode ? 1'b1 : released;

endmodule
