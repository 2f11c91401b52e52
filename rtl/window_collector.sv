// close_* and the strip tables are loaded at the close edge e_c and hold
// until the next close; close_valid is high for the one cycle after e_c.
// Strip energies read zero where the strip has no hit.
module window_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cal_valid,
  input  logic [5:0]   cal_strip,
  input  logic [19:0]  cal_energy,
  input  logic [47:0]  timestamp,
  input  logic [9:0]   window_length,
  input  logic [24:0]  match_a,
  input  logic [4:0]   match_shift,
  input  logic         hit_lost,
  output logic         duplicate_hit,
  output logic         close_valid,
  output logic [47:0]  close_stamp,
  output logic         close_hits_lost,
  output logic [24:0]  close_match_a,
  output logic [4:0]   close_match_shift,
  output logic [31:0]  front_hit,
  output logic [639:0] front_energy,
  output logic [31:0]  back_hit,
  output logic [639:0] back_energy
);

endmodule
