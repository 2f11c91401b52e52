// compatible[CLUSTERS*k + m] pairs front position k with back position m;
// loaded at e_c+7
module match_matrix #(
  parameter int CLUSTERS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           bound_valid,
  input  logic [15:0]                    front_present,
  input  logic [399:0]                   front_sum,
  input  logic [399:0]                   front_low,
  input  logic [15:0]                    back_present,
  input  logic [399:0]                   back_sum,
  input  logic [399:0]                   back_low,
  input  logic                           sort_valid,
  input  logic [CLUSTERS*4-1:0]          front_index,
  input  logic [CLUSTERS*4-1:0]          back_index,
  output logic                           matrix_valid,
  output logic [CLUSTERS*CLUSTERS-1:0]   compatible
);

endmodule
