// sorted_index[4k+3:4k] is the slot of the cluster at position k, largest sum
// first; loaded at e_c+6
module cluster_sorter #(
  parameter int CLUSTERS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cluster_valid,
  input  logic [15:0]           cluster_present,
  input  logic [399:0]          cluster_sum,
  output logic                  sort_valid,
  output logic [CLUSTERS*4-1:0] sorted_index,
  output logic [CLUSTERS-1:0]   sorted_present,
  output logic                  overflow
);

endmodule
