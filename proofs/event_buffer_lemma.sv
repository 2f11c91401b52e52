module event_buffer_lemma (
  input logic [1:0] read_state_q,
  input logic       read_turn_q,
  input logic [1:0] header_full_q
);

  // The reader leaves READ_IDLE only by taking the header read ahead for the
  // memory in turn, which clears its flag, or by reading that header itself,
  // which needs the flag clear and no read-ahead on its way. Read-ahead only
  // targets the other memory, and the turn changes only on the way back into
  // READ_IDLE.
  always_comb begin
    assert (read_state_q == 2'd0 || !header_full_q[read_turn_q]);
  end

endmodule

bind event_buffer event_buffer_lemma u_lemma (
  .read_state_q  (read_state_q),
  .read_turn_q   (read_turn_q),
  .header_full_q (header_full_q)
);
