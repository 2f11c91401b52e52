// Slot j holds the cluster whose lowest strip is 2j or 2j+1, so slots are in
// strip order. cluster_* load at e_c+3 and bound_* at e_c+4; each holds
// until the next window. bound_low is max(0, sum - A - (sum >> S)).
module cluster_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strip_load,
  input  logic [31:0]  strip_hit,
  input  logic [639:0] strip_energy,
  input  logic [24:0]  match_a,
  input  logic [4:0]   match_shift,
  output logic         cluster_valid,
  output logic [15:0]  cluster_present,
  output logic [399:0] cluster_sum,
  output logic [79:0]  cluster_strip,
  output logic [319:0] cluster_upper,
  output logic         bound_valid,
  output logic [399:0] bound_sum_copy,
  output logic [399:0] bound_low
);

endmodule
