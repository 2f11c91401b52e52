THREADS ?= 8
SIGNOFF_THREADS ?= 8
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

# Release 1.2 is release 1.1's routed layout with a functional ECO. The flow
# builds 1.1 from its own RTL, which eco/rtl_1_2.patch taken back from rtl/
# gives, and the ECO stage patches that layout to the RTL in rtl/.
BASE_RTL_DIR := $(CURDIR)/build/release_1_1
BASE_RTL_FILES := $(addprefix $(BASE_RTL_DIR)/,$(RTL_FILES))
FLOW_RTL_FILES ?= $(BASE_RTL_FILES)
FLOW_RTL_DEP ?= $(BASE_RTL_DIR)/rtl.md5
ECO_SYNTH_DIR := $(WORK_HOME)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/eco
ECO_REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/eco
FINAL_RESULTS := $(ECO_RESULTS)

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS) $(ORFS_TOOLS)
FLOW_DONT_USE = $(shell $(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')
STAGE_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl

.PHONY: synth floorplan place cts grt route final gds flow ci early check_floorplan signoff clean_flow
flow: gds eco

# release 1.1's RTL, checked file by file; the stamp keeps its date while the
# derived RTL stays release 1.1's, so a change in rtl/ reruns only the ECO
$(BASE_RTL_DIR)/rtl.md5: $(RTL_FILES) eco/rtl_1_2.patch eco/rtl_1_1.md5
	rm -rf $(BASE_RTL_DIR)/new
	mkdir -p $(BASE_RTL_DIR)/new
	cp -r rtl $(BASE_RTL_DIR)/new/
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $(BASE_RTL_DIR)/new < eco/rtl_1_2.patch
	cd $(BASE_RTL_DIR)/new && md5sum --check --quiet $(CURDIR)/eco/rtl_1_1.md5
	test $$(ls $(BASE_RTL_DIR)/new/rtl | wc -l) -eq $$(wc -l < eco/rtl_1_1.md5)
	rsync -rc --delete $(BASE_RTL_DIR)/new/rtl/ $(BASE_RTL_DIR)/rtl/
	cmp -s eco/rtl_1_1.md5 $@ || cp eco/rtl_1_1.md5 $@

# synthesis
synth: $(SYNTH_DIR)/area.txt

$(SYNTH_DIR)/area.txt: $(SYNTH_NETLIST) flow/cell_area.py
	python3 flow/cell_area.py --netlist $< --cell-lef $(CELL_LEF_FILE) > $@
	cat $@

# floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN_DIR)/floorplan.json: $(SYNTH_NETLIST) flow/floorplan.py flow/config.mk
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --cell-lef $(CELL_LEF_FILE) \
	  --macro-lef $(ADDITIONAL_LEFS) --out $(FLOORPLAN_DIR) $(if $(CORE_SIZE),--core $(CORE_SIZE)) \
	  $(if $(LANE_BAND),--lane-band $(LANE_BAND))

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.json $(SDC_FILE) flow/config.mk flow/tracks.tcl \
                            flow/fastroute.tcl flow/pdn.tcl flow/scan.tcl flow/regions.tcl flow/post_floorplan.tcl
	$(ORFS) do-yosys do-1_synth do-floorplan

# placement
place: $(REPORTS)/3_place_summary.txt $(WORK_HOME)/place.png

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/post_detail_place.tcl
	$(ORFS) do-place

$(REPORTS)/3_place_summary.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl flow/path_groups.py
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=3_place_timing STAGE=3_place PARASITICS=placement
	python3 flow/path_groups.py $(REPORTS)/3_place_paths.rpt > $(REPORTS)/3_place_groups.txt
	cat $@ $(REPORTS)/3_place_groups.txt

$(WORK_HOME)/place.png: $(REPORTS)/3_place_summary.txt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF_FILE=$(TECH_LEF_FILE) CELL_LEF_FILE=$(CELL_LEF_FILE) \
	  DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(REPORTS)/place_picture.log

# clock tree, with the SRAM clock lead and the repair that follows it
cts: $(REPORTS)/4_cts_summary.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl
	$(ORFS) do-cts

$(REPORTS)/4_cts_summary.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=4_cts_timing STAGE=4_cts PARASITICS=placement
	cat $@ $(REPORTS)/4_sram_lead.txt

# global route
grt: $(REPORTS)/5_1_grt_summary.txt

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl
	$(ORFS) do-5_1_grt

$(REPORTS)/5_1_grt_summary.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_1_grt_timing STAGE=5_1_grt PARASITICS=global_routing
	cat $@

# registers that the RTL duplicates for fanout: their worst paths, and the
# stage figure, at placement and global route
REGISTER_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/register_paths.tcl
STAGE_VERDICT = grep -q '^STAGE FIGURE [A-Z]*: worst stage uses'

.PHONY: register_paths variant
register_paths: $(REPORTS)/3_place_registers.txt $(REPORTS)/5_1_grt_registers.txt

$(REPORTS)/3_place_registers.txt: $(RESULTS)/3_place.odb flow/register_paths.tcl scripts/stage_paths.tcl scripts/stage_figure.py
	$(REGISTER_REPORT) RUN_LOG_NAME_STEM=3_place_registers STAGE=3_place PARASITICS=placement
	python3 scripts/stage_figure.py $(REPORTS)/3_place_stage.rpt > $(REPORTS)/3_place_stage.txt; $(STAGE_VERDICT) $(REPORTS)/3_place_stage.txt
	cat $@ $(REPORTS)/3_place_stage.txt

$(REPORTS)/5_1_grt_registers.txt: $(RESULTS)/5_1_grt.odb flow/register_paths.tcl scripts/stage_paths.tcl scripts/stage_figure.py
	$(REGISTER_REPORT) RUN_LOG_NAME_STEM=5_1_grt_registers STAGE=5_1_grt PARASITICS=global_routing
	python3 scripts/stage_figure.py $(REPORTS)/5_1_grt_stage.rpt > $(REPORTS)/5_1_grt_stage.txt; $(STAGE_VERDICT) $(REPORTS)/5_1_grt_stage.txt
	cat $@ $(REPORTS)/5_1_grt_stage.txt

# a variant of the RTL: a patch from variants/ on a copy of rtl/ in the build
# folder, taken through global route with the flow's settings in a folder of
# its own (FLOORPLAN_DIR too, which this make exports); VARIANT_BASE
# names the commit whose rtl/ the patch is written against (VARIANT=base takes
# it unchanged), and the copy is updated by content, so that an unchanged
# patch reruns nothing
VARIANT ?= single_registers
VARIANT_BASE ?=
VARIANT_HOME = $(CURDIR)/build/variants/$(VARIANT)

variant:
	rm -rf $(VARIANT_HOME)/new
	mkdir -p $(VARIANT_HOME)/new $(VARIANT_HOME)/rtl
	$(if $(VARIANT_BASE),git archive $(VARIANT_BASE) rtl | tar -x -C $(VARIANT_HOME)/new,cp -r rtl $(VARIANT_HOME)/new/)
	$(if $(filter base,$(VARIANT)),,patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(VARIANT_HOME)/new < variants/$(VARIANT).patch)
	rsync -rc --delete $(VARIANT_HOME)/new/rtl/ $(VARIANT_HOME)/rtl/
	$(MAKE) --no-print-directory register_paths WORK_HOME=$(VARIANT_HOME)/flow \
	  FLOORPLAN_DIR=$(VARIANT_HOME)/flow/floorplan FLOW_RTL_FILES="$(addprefix $(VARIANT_HOME)/,$(RTL_FILES))" \
	  FLOW_RTL_DEP="$(addprefix $(VARIANT_HOME)/,$(RTL_FILES))"

# detailed route, then the repair of what routing left and the fill cells
route: $(REPORTS)/5_route_summary.txt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb flow/eco.tcl flow/eco_sizes.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(REPORTS)/5_route_summary.txt: $(RESULTS)/5_route.odb flow/report_timing.tcl
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_route_timing STAGE=5_route PARASITICS=extraction
	cat $@

# the cells that the repair after routing takes up in size, written from a
# sign-off run's setup reports: ECO_FROM names its output folder, ECO_RUN the run
.PHONY: eco_sizes
eco_sizes:
	@test -n "$(ECO_RUN)" -a -d "$(ECO_FROM)/timing" || (echo "name a sign-off run: make eco_sizes ECO_FROM=build/signoff/full ECO_RUN=NNN"; false)
	python3 scripts/eco_sizes.py $(wildcard $(ECO_FROM)/timing/*/*/setup.rpt) --liberty $(CELL_SLOW_LIB) \
	  --dont-use $(FLOW_DONT_USE) --run $(ECO_RUN) --out flow/eco_sizes.tcl

# final database, DEF, netlist and GDS
final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds $(WORK_HOME)/layout.png

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

$(WORK_HOME)/layout.png: $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF_FILE=$(TECH_LEF_FILE) CELL_LEF_FILE=$(CELL_LEF_FILE) \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/picture.tcl > $(REPORTS)/layout_picture.log

# the functional ECO: release 1.1's routed layout, checked against run 027's
# DEF, takes the registers that the RTL in rtl/ adds and the patch of the
# register read data (scripts/eco_patch.py, flow/eco_patch.tcl); then the
# flow's last steps on the patched layout
.PHONY: eco eco_patch
eco: $(ECO_RESULTS)/6_final.gds $(WORK_HOME)/layout_eco.png

eco_patch: $(WORK_HOME)/eco/patch.tcl

$(WORK_HOME)/eco/patch.tcl: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_patch.py
	python3 scripts/eco_patch.py --new $(ECO_SYNTH_NETLIST) --old $(SYNTH_NETLIST) --out $@ > $(WORK_HOME)/eco/patch.txt
	cat $(WORK_HOME)/eco/patch.txt

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/6_final.def $(WORK_HOME)/eco/patch.tcl flow/eco_patch.tcl eco/start_def.md5
	cd $(RESULTS) && md5sum --check --quiet $(CURDIR)/eco/start_def.md5 \
	  || { echo "eco: the start layout is not release 1.1's (run 027)"; false; }
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco_start.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PATCH=$(WORK_HOME)/eco/patch.tcl
	grep -v '^first place' $(ECO_REPORTS)/5_4_eco.txt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco do-gds

$(WORK_HOME)/layout_eco.png: $(ECO_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF_FILE=$(TECH_LEF_FILE) CELL_LEF_FILE=$(CELL_LEF_FILE) \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/picture.tcl > $(ECO_REPORTS)/layout_picture.log

$(ECO_REPORTS)/5_route_summary.txt: $(ECO_RESULTS)/5_route.odb flow/report_timing.tcl
	$(STAGE_REPORT) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=5_route_timing STAGE=5_route PARASITICS=extraction
	cat $@

# CI: the flow through detailed routing and the ECO, each held to the
# router's markers and the slack that signoff/pending lists
ci: $(REPORTS)/5_route_summary.txt $(ECO_REPORTS)/5_route_summary.txt flow/check_route.py
	python3 flow/check_route.py --summary $(REPORTS)/5_route_summary.txt --drc $(REPORTS)/5_route_drc.rpt --pending signoff/pending
	python3 flow/check_route.py --summary $(ECO_REPORTS)/5_route_summary.txt --drc $(ECO_REPORTS)/5_4_eco_drc.rpt --pending signoff/pending

early: $(RESULTS)/3_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $< --out build/signoff/early

check_floorplan: $(RESULTS)/3_place.def $(FINAL_RESULTS)/6_final.def
	openroad -python -exit scripts/check_floorplan.py -- --def $(RESULTS)/3_place.def \
	  $(addprefix --lef ,$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)) --chains
	openroad -python -exit scripts/check_floorplan.py -- --def $(FINAL_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)) --chains --routed

$(RESULTS)/3_place.def: $(REPORTS)/3_place_summary.txt

# sign-off on a layout rebuilt from the RTL, then the project's own checks,
# which run after a failed sign-off too. The sub-make has a line of its own,
# since make -n runs every line that holds one.
signoff: gds eco
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_THREADS) --record --out build/signoff/full; \
	  echo $$? > build/signoff/full.status
	$(MAKE) --no-print-directory checks check_floorplan
	@test "$$(cat build/signoff/full.status)" = 0 || { echo "the sign-off failed"; false; }

# the kit's extra DRC rules, which the whole sign-off leaves out at this size;
# they take about three hours and must not share the machine's memory with
# another sign-off run
.PHONY: extra_drc
extra_drc: gds eco
	@mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 3/patience = 20/' \
	  signoff/$(DESIGN_NAME).toml > build/signoff/$(DESIGN_NAME)_extra_rules.toml
	@grep -q '^extra_rules = true' build/signoff/$(DESIGN_NAME)_extra_rules.toml || { echo "extra_drc: no extra_rules line to set"; false; }
	signoff run build/signoff/$(DESIGN_NAME)_extra_rules.toml --only drc -j 3 --out build/signoff/extra_drc

clean_flow:
	rm -rf $(WORK_HOME)

# tests: model self-tests, then sign-off's design and bench checks
.PHONY: test
test:
	python3 -m pytest -q model
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench -j 4 --out build/signoff/test

include scripts/checks.mk
include scripts/proofs.mk
include tools/checks.mk
include tools/views.mk
include scripts/pictures.mk
