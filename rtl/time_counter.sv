// timestamp is (e - e_s) in the cycle after edge e, where e_s is the last
// edge at which time_sync was high at the pin
module time_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_q,
  output logic [47:0] timestamp
);

endmodule
