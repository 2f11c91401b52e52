CHECKS ?= $(CURDIR)/build/checks
SPARE_DEF = $(FINAL_RESULTS)/6_final.def
SPARE_LEFS = $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)

.PHONY: spare_check spare_list

# spare groups against flow/spares.json in the final layout; like the other
# checks it reads the layout that is there and never starts the flow
spare_check: scripts/check_spares.py flow/spares.json
	@mkdir -p $(CHECKS)
	@test -f $(SPARE_DEF) || { echo "SPARE CHECK FAIL: no layout $(SPARE_DEF)"; false; }
	python3 scripts/check_spares.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --plan flow/spares.json \
	  > $(CHECKS)/spares.log 2>&1; status=$$?; cat $(CHECKS)/spares.log; exit $$status

# the spare cells' places for a metal-only change
spare_list: scripts/spare_list.py scripts/check_spares.py
	@mkdir -p $(CHECKS)
	@test -f $(SPARE_DEF) || { echo "SPARE LIST FAIL: no layout $(SPARE_DEF)"; false; }
	python3 scripts/spare_list.py --def $(SPARE_DEF) --out $(CHECKS)/spares.csv
