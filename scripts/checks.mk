CHECKS := $(CURDIR)/build/checks
CHECK_THREADS ?= 4

# the last layout that the flow wrote, and whether it has a clock tree and wires
LAST_LAYOUT := $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/5_route.odb $(FINAL_RESULTS)/4_cts.odb $(FINAL_RESULTS)/3_place.odb))
LAYOUT_STAGE := $(firstword $(subst _, ,$(notdir $(LAST_LAYOUT))))
LAYOUT_HAS_TREE := $(if $(filter 4 5 6,$(LAYOUT_STAGE)),1,0)
LAYOUT_IS_ROUTED := $(if $(filter 5 6,$(LAYOUT_STAGE)),1,0)
CHECK_LEFS := $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)

.PHONY: checks duplicates stage_figure layout_changes unit_sizes
checks: duplicates stage_figure spare_check

# DOC_RUN names the run that made the layout in the build folder; with it set,
# the duplicates report and the unit sizes write their tables into the documents
DOC_RUN ?=

# The checks follow the layout's name and time, not its rule, so that a check
# never starts a run of the flow.
$(CHECKS)/layout.id: layout_changes
	@test -n "$(LAST_LAYOUT)" || (echo "no layout in $(FINAL_RESULTS)"; false)
	@mkdir -p $(CHECKS)
	@echo "$(LAST_LAYOUT) $$(stat -c %Y $(LAST_LAYOUT))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# chain lengths and polarity, traced in the last layout
$(CHECKS)/floorplan.log: $(CHECKS)/layout.def scripts/check_floorplan.py
	openroad -python -exit scripts/check_floorplan.py -- --def $< $(addprefix --lef ,$(CHECK_LEFS)) \
	  --chains $(if $(filter 1,$(LAYOUT_IS_ROUTED)),--routed) > $@.tmp 2>&1 || true
	mv $@.tmp $@

$(CHECKS)/chain_lengths.args: $(CHECKS)/floorplan.log
	sed -n 's/.*chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $< > $@
	sed -n 's/.*chain \([0-9]*\): .*inverting.*/+invert\1=1/p' $< >> $@
	test $$(grep -c length $@) -eq 20 || (echo "SCAN SHIFT FAIL: the layout trace gave $$(grep -c length $@) chains of 20"; rm $@; false)

# duplicated registers
duplicates: $(CHECKS)/layout.def scripts/duplicates_report.py doc/specification.rst
	openroad -python -exit scripts/duplicates_report.py -- --def $< $(addprefix --lef ,$(CHECK_LEFS)) \
	  --spec doc/specification.rst --rst $(CHECKS)/duplicates.rst \
	  $(if $(DOC_RUN),--run $(DOC_RUN) --doc doc/specification.rst) > $(CHECKS)/duplicates.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^\[WARNING ORD-0039' $(CHECKS)/duplicates.log; exit $$status

# share of the period used by the stages of the lanes, sorters and matrix
stage_figure: $(CHECKS)/stage_timing.rpt scripts/stage_figure.py
	python3 scripts/stage_figure.py $<

# cells, flip-flops and area of each unit at synthesis and after routing,
# written into the floorplan description
unit_sizes: scripts/unit_sizes.py
	@test -n "$(DOC_RUN)" || (echo "name the run that made the layout: make unit_sizes DOC_RUN=NNN"; false)
	@mkdir -p $(CHECKS)
	python3 scripts/unit_sizes.py --netlist $(SYNTH_NETLIST) --def $(FINAL_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEF_FILE) $(ADDITIONAL_LEFS)) --run $(DOC_RUN) \
	  --rst $(CHECKS)/unit_sizes.rst --doc doc/floorplan.rst

# cell models for netlist simulation
$(CHECKS)/sim/cells.v: scripts/cell_models.py
	mkdir -p $(CHECKS)/sim
	python3 scripts/cell_models.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --output $@
