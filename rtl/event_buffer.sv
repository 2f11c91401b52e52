module event_buffer #(
  parameter int CLUSTERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        close_valid,
  input  logic [47:0] close_stamp,
  input  logic        close_hits_lost,
  input  logic        pair_valid,
  input  logic [63:0] pair_word,
  input  logic [3:0]  pair_index,
  input  logic        record_done,
  input  logic [4:0]  record_pairs,
  input  logic        record_front_overflow,
  input  logic        record_back_overflow,
  output logic [63:0] event_data,
  output logic        event_valid,
  input  logic        event_ready,
  output logic        window_accepted,
  output logic        window_dropped
);

endmodule
