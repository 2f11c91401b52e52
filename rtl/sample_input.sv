module sample_input (
  input  logic         clk,
  input  logic [111:0] sample_data,
  input  logic [3:0]   sample_slot,
  input  logic         time_sync,
  output logic [111:0] lane_sample,
  output logic [3:0]   slot,
  output logic         sync_q
);

  // These registers have no reset, so that the samples and time_sync at the
  // second edge after the core reset are taken while the units behind are
  // still held.
  logic [111:0] sample_q;
  logic [3:0]   slot_q;
  logic         sync_reg_q;

  always_ff @(posedge clk) begin
    sample_q   <= sample_data;
    slot_q     <= sample_slot;
    sync_reg_q <= time_sync;
  end

  assign lane_sample = sample_q;
  assign slot        = slot_q;
  assign sync_q      = sync_reg_q;

endmodule
