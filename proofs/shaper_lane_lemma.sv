module shaper_lane_lemma (
  input logic [3:0] slot,
  input logic [6:0] m_ring [16]
);

  // The two channels of a strip sit in adjacent ring positions, the low gain
  // one position behind the high gain, and restart together. They carry the
  // same count, except that the high-gain channel counts one ahead (or has
  // restarted) once it has wrapped from position 15 to 0. Position 0 holds
  // the low-gain channel when the slot at the input is even.
  always_comb begin
    for (int position = 0; position < 15; position++) begin
      if (position % 2 == slot[0]) begin
        assert (m_ring[position] == m_ring[position + 1]);
      end
    end
    if (slot[0]) begin
      assert (m_ring[0] == 7'd0 || m_ring[0] == (m_ring[15][6] ? m_ring[15] : m_ring[15] + 7'd1));
    end
  end

endmodule

bind shaper_lane shaper_lane_lemma u_lemma (.slot, .m_ring);
