GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILE)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_TOP=$(DESIGN_NAME) \
	SYNTH_RTL="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(SDC_FILE) \
	SYNTH_CELL_LIB=$(CELL_SLOW_LIB) \
	SYNTH_MACRO_LIBS="$(ADDITIONAL_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF_FILE) \
	SYNTH_CELL_LEF=$(CELL_LEF_FILE) \
	SYNTH_MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)

# the flow places and routes with laypnr, from the netlist above
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

