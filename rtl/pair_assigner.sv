// Front position k is decided at e_c+8+k and its pair word leaves at
// e_c+12+k. record_done comes with the word of the last slot.
module pair_assigner #(
  parameter int CLUSTERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         sort_valid,
  input  logic [CLUSTERS*4-1:0]        front_index,
  input  logic [CLUSTERS*4-1:0]        back_index,
  input  logic                         front_overflow,
  input  logic                         back_overflow,
  input  logic [399:0]                 front_sum,
  input  logic [79:0]                  front_strip,
  input  logic [319:0]                 front_upper,
  input  logic [399:0]                 back_sum,
  input  logic [79:0]                  back_strip,
  input  logic [319:0]                 back_upper,
  input  logic                         matrix_valid,
  input  logic [CLUSTERS*CLUSTERS-1:0] compatible,
  output logic                         pair_valid,
  output logic [63:0]                  pair_word,
  output logic [3:0]                   pair_index,
  output logic                         record_done,
  output logic [4:0]                   record_pairs,
  output logic                         record_front_overflow,
  output logic                         record_back_overflow
);

endmodule
