PROOFS ?= $(CURDIR)/build/proofs
MUTATE := python3 proofs/mutate.py
SBY := sby -f --sequential

# Each proof shows that the copy of the RTL with a surviving mutant keeps every
# register, memory pin and output equal to the original. Its second task runs
# the same proof on a mutant that the ports do see, which must fail.
.PHONY: mutant_proofs event_buffer_proof shaper_lane_proof slot_slips_proof
mutant_proofs: event_buffer_proof shaper_lane_proof slot_slips_proof

event_buffer_proof: rtl/event_buffer.sv proofs/mutate.py
	mkdir -p $(PROOFS)
	$(MUTATE) rtl/event_buffer.sv --module event_buffer_mutant --output $(PROOFS)/event_buffer_survivor.sv \
	  --replace "issue_from_header = read_state_q == READ_IDLE" "issue_from_header = 1'b1"
	$(MUTATE) rtl/event_buffer.sv --module event_buffer_mutant --output $(PROOFS)/event_buffer_observable.sv \
	  --replace "issue_from_header = read_state_q == READ_IDLE" "issue_from_header = 1'b0"
	PROOF_WORK=$(PROOFS) $(SBY) --prefix $(PROOFS)/event_buffer proofs/event_buffer.sby

shaper_lane_proof: rtl/shaper_lane.sv proofs/mutate.py
	mkdir -p $(PROOFS)
	$(MUTATE) rtl/shaper_lane.sv --module shaper_lane_mutant --output $(PROOFS)/shaper_lane_survivor.sv \
	  --replace "channel_warming[index] = !m_ring[index][6];" "channel_warming[index] = !(index == 13 ? 1'b1 : m_ring[index][6]);"
	$(MUTATE) rtl/shaper_lane.sv --module shaper_lane_mutant --output $(PROOFS)/shaper_lane_observable.sv \
	  --replace "if (shape_write || pole_write)" "if (1'b0 || pole_write)"
	PROOF_WORK=$(PROOFS) $(SBY) --prefix $(PROOFS)/shaper_lane proofs/shaper_lane.sby

# SLOT_SLIPS keeps its properties on the RTL, and each mutant task keeps the
# one property that its mutant must break. The saturation mutant tests bit 1
# of the sum instead of the carry, so that the counter reaches 0xFFFFFFFF and
# wraps within the depth of the proof.
slot_slips_proof: rtl/sample_input.sv rtl/reg_bridge.sv proofs/slot_slips.sby proofs/slot_slips_proof.sv proofs/mutate.py
	mkdir -p $(PROOFS)
	$(MUTATE) rtl/reg_bridge.sv --module reg_bridge --output $(PROOFS)/slot_slips_no_saturation.sv \
	  --replace "end else if (sum[32]) begin" "end else if (sum[1]) begin"
	$(MUTATE) rtl/reg_bridge.sv --module reg_bridge --output $(PROOFS)/slot_slips_slip_over_write.sv \
	  --replace "cfg_write && cfg_addr == ADDR_COUNTERS + 12'(index)" "cfg_write && cfg_addr == ADDR_COUNTERS + 12'(index) && increment[index] == 4'd0"
	$(MUTATE) rtl/sample_input.sv --module sample_input --output $(PROOFS)/slot_slips_wrap_slip.sv \
	  --replace "sample_slot != slot_q + 4'd1" "{1'b0, sample_slot} != {1'b0, slot_q} + 5'd1"
	$(MUTATE) rtl/sample_input.sv --module sample_input --output $(PROOFS)/slot_slips_reset_compare.sv \
	  --replace "slip_q <= 1'b0;" "slip_q <= sample_slot != slot_q + 4'd1;"
	PROOF_WORK=$(PROOFS) $(SBY) --prefix $(PROOFS)/slot_slips proofs/slot_slips.sby
