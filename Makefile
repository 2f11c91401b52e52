THREADS ?= 8
WORK_HOME ?= $(CURDIR)/build/flow

include flow/config.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF_FILE := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF_FILE := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := $(WORK_HOME)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS) $(ORFS_TOOLS)
FLOW_DONT_USE = $(shell $(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')

.PHONY: synth floorplan place flow clean_flow
flow: place

# synthesis
synth: $(SYNTH_DIR)/area.txt

$(SYNTH_DIR)/area.txt: $(SYNTH_NETLIST) flow/cell_area.py
	python3 flow/cell_area.py --netlist $< --cell-lef $(CELL_LEF_FILE) > $@
	cat $@

# floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN_DIR)/floorplan.json: $(SYNTH_NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --cell-lef $(CELL_LEF_FILE) \
	  --macro-lef $(ADDITIONAL_LEFS) --out $(FLOORPLAN_DIR) $(if $(CORE_SIZE),--core $(CORE_SIZE))

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.json $(SDC_FILE) flow/config.mk flow/tracks.tcl \
                            flow/fastroute.tcl flow/pdn.tcl flow/scan.tcl flow/post_floorplan.tcl
	$(ORFS) do-yosys do-1_synth do-floorplan

# placement
place: $(REPORTS)/place_paths.txt $(WORK_HOME)/place.png

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/post_detail_place.tcl
	$(ORFS) do-place

$(REPORTS)/place_paths.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl flow/path_groups.py
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing STAGE=3_place
	python3 flow/path_groups.py $(REPORTS)/3_place_paths.rpt > $@
	cp $(RESULTS)/3_place.def $(WORK_HOME)/3_place.def
	cat $@

$(WORK_HOME)/place.png: $(REPORTS)/place_paths.txt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF_FILE=$(TECH_LEF_FILE) CELL_LEF_FILE=$(CELL_LEF_FILE) DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(REPORTS)/place_picture.log

clean_flow:
	rm -rf $(WORK_HOME)
