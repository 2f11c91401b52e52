module sample_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] sample_data,
  input  logic [3:0]   sample_slot,
  input  logic         time_sync,
  output logic [111:0] lane_sample,
  output logic [3:0]   slot,
  output logic         sync_q,
  output logic         slot_slip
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

  // slot check: the slot taken at an edge must be the slot taken at the
  // previous edge plus 1, modulo 16. The flag is set at the edge after a
  // sample that breaks the rule. It has a reset, and its first edge out of
  // reset is the third after the core reset rises, where slot_q already holds
  // the first sample that the units take; so the first sample after a core
  // reset, which has no predecessor, is never flagged.
  logic slip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_q <= 1'b0;
    end else begin
      slip_q <= sample_slot != slot_q + 4'd1;
    end
  end

  assign slot_slip = slip_q;

endmodule
