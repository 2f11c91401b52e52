PROOFS ?= $(CURDIR)/build/proofs
MUTATE := python3 proofs/mutate.py
SBY := sby -f --sequential

# Each proof shows that the copy of the RTL with a surviving mutant keeps every
# register, memory pin and output equal to the original. Its second task runs
# the same proof on a mutant that the ports do see, which must fail.
.PHONY: mutant_proofs event_buffer_proof shaper_lane_proof
mutant_proofs: event_buffer_proof shaper_lane_proof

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
