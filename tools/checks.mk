POPPY ?= poppy
EQCHECK_WALL ?= 1800

.PHONY: clock_report scan_shift reset_x eqcheck equivalence
checks: clock_report scan_shift reset_x eqcheck

# The flow's extraction of the final layout is nominal. Sign-off times the slow
# corner at 1.12 times its capacitance and the fast corner at 0.88 times it, so
# the checks time each corner on a copy scaled the same way.
FINAL_SPEF := $(if $(filter 6,$(LAYOUT_STAGE)),$(wildcard $(FINAL_RESULTS)/6_final.spef))
CORNER_SPEFS := $(if $(FINAL_SPEF),$(CHECKS)/final_slow.spef $(CHECKS)/final_fast.spef)
CHECK_ENV = CHECK_LAYOUT=$(LAST_LAYOUT) CHECK_SDC=$(SDC_FILE) CHECK_PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TECH_LEF=$(TECH_LEF_FILE) \
            CHECK_TREE=$(LAYOUT_HAS_TREE)
CORNER_SPEF = CHECK_SPEF=$(if $(FINAL_SPEF),$(CHECKS)/final_$(1).spef)

$(CHECKS)/final_slow.spef $(CHECKS)/final_fast.spef &: $(FINAL_SPEF) flow/scale_spef.py
	@mkdir -p $(CHECKS)
	python3 flow/scale_spef.py $(FINAL_SPEF) --corner 1.12 $(CHECKS)/final_slow.spef --corner 0.88 $(CHECKS)/final_fast.spef
SLOW_LIBS = $(CELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# DEF and netlist of the last layout, which laypnr alone can read
$(CHECKS)/layout.def $(CHECKS)/layout.v &: $(CHECKS)/layout.id scripts/write_layout.tcl
	CHECK_LAYOUT=$(LAST_LAYOUT) CHECK_OUT=$(CHECKS)/layout \
	  $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit scripts/write_layout.tcl > $(CHECKS)/layout.log 2>&1 \
	  || (tail -20 $(CHECKS)/layout.log; false)

# stage figure: every endpoint of the lanes, sorters and matrix at the slow corner
$(CHECKS)/stage_timing.rpt: $(CHECKS)/layout.id $(SDC_FILE) scripts/stage_timing.tcl scripts/stage_paths.tcl scripts/load_layout.tcl flow/layer_rc.tcl $(CORNER_SPEFS)
	$(CHECK_ENV) $(call CORNER_SPEF,slow) CHECK_LIBS="$(SLOW_LIBS)" CHECK_OUT=$(CHECKS)/stage_timing \
	  $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit scripts/stage_timing.tcl > $(CHECKS)/stage_timing.log 2>&1 \
	  || (rm -f $@; tail -20 $(CHECKS)/stage_timing.log; false)

# clock tree at both corners; the SRAM clocks' lead covers their hold at the
# slow corner, and shrinks with every delay at the fast one
clock_report: $(CHECKS)/layout.id $(SDC_FILE) scripts/clock_report.tcl scripts/load_layout.tcl flow/layer_rc.tcl $(CORNER_SPEFS)
	status=0; \
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; lead=0.83; \
	  test $$corner = slow || { libs="$(FAST_LIBS)"; lead=; }; \
	  $(CHECK_ENV) CHECK_SPEF=$(if $(FINAL_SPEF),$(CHECKS)/final_$$corner.spef) CHECK_LIBS="$$libs" CHECK_CORNER=$$corner CHECK_LEAST_LEAD=$$lead CHECK_OUT=$(CHECKS)/clock_$$corner \
	    $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(CHECKS)/clock_$$corner.log 2>&1 \
	    || status=1; \
	  grep "^$$corner \|^CLOCK REPORT\|rror" $(CHECKS)/clock_$$corner.log; \
	done; \
	exit $$status

# netlist simulation with cell models from Liberty, zero delay
SIM_MODELS = $(CHECKS)/sim/cells.v tb/netlist/clock_gate_cells.v \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM = timeout 1800 $(POPPY) sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

scan_shift: $(CHECKS)/layout.v $(CHECKS)/chain_lengths.args $(CHECKS)/sim/cells.v tb/netlist/scan_shift_tb.sv tb/netlist/clock_gate_cells.v
	$(SIM) $(SIM_MODELS) $< tb/netlist/scan_shift_tb.sv --top scan_shift_tb $$(cat $(CHECKS)/chain_lengths.args) \
	  > $(CHECKS)/sim/scan_shift.log 2>&1; status=$$?; \
	  grep -v 'has no time unit' $(CHECKS)/sim/scan_shift.log | tail -24; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS)/sim/scan_shift.log

reset_x: $(CHECKS)/layout.v $(CHECKS)/sim/cells.v tb/netlist/reset_x_tb.sv tb/netlist/clock_gate_cells.v
	$(SIM) $(SIM_MODELS) $< tb/netlist/reset_x_tb.sv --top reset_x_tb $(RESET_X_ARGS) \
	  > $(CHECKS)/sim/reset_x.log 2>&1; status=$$?; \
	  tail -6 $(CHECKS)/sim/reset_x.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(CHECKS)/sim/reset_x.log

# equivalence of the last netlist and the RTL, with scan held off
eqcheck: $(CHECKS)/layout.v
	tools/eqcheck/run.sh $(CHECKS)/eqcheck $< $(DESIGN_NAME) "$(RTL_FILES)" "$(SLOW_LIBS)" \
	  $(SYNTH_DIR)/stages $(EQCHECK_WALL) $(CHECK_THREADS)

# the tool-neutral name that CI calls
equivalence: eqcheck

# the clocked reset's paths to cal_ram's pins, with and without the clear
# pins' arcs; a report, not a check
.PHONY: reset_paths
reset_paths: $(CHECKS)/layout.id $(SDC_FILE) scripts/reset_paths.tcl scripts/load_layout.tcl flow/layer_rc.tcl $(CORNER_SPEFS)
	$(CHECK_ENV) $(call CORNER_SPEF,slow) CHECK_LIBS="$(SLOW_LIBS)" CHECK_OUT=$(CHECKS)/reset_paths \
	  $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit scripts/reset_paths.tcl > $(CHECKS)/reset_paths.log 2>&1 \
	  || (tail -20 $(CHECKS)/reset_paths.log; false)
	grep -E '^(clear arcs|u_calibrator|No paths)' $(CHECKS)/reset_paths.log
