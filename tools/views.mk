VIEWS ?= $(CURDIR)/build/views
VIEW_THREADS ?= 4
VIEW_RUN = $(LAYPNR) -no_splash -threads $(VIEW_THREADS) -exit
VIEW_LAYOUT = $(FINAL_RESULTS)/6_final.odb
VIEW_STEM = $(VIEWS)/$(DESIGN_NAME)
VIEW_FILES = $(addprefix $(VIEW_STEM),.lef .v _slow.sdc _fast.sdc _slow.lib _fast.lib _slow.spef _fast.spef _spares.csv)

.PHONY: views final_layout_changes
views: $(VIEW_FILES)
	@for view in $^; do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	@ls -l $^

# The views follow the routed database's name and time, not its rule, so that
# they never start a run of the flow.
$(VIEWS)/final_layout.id: final_layout_changes
	@for file in $(VIEW_LAYOUT) $(FINAL_RESULTS)/6_final.spef; do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mkdir -p $(VIEWS)
	@stat -c '%n %Y' $(VIEW_LAYOUT) $(FINAL_RESULTS)/6_final.spef > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Sign-off times the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times it, so the top gets the same scaled copies.
$(VIEW_STEM)_slow.spef $(VIEW_STEM)_fast.spef &: $(VIEWS)/final_layout.id flow/scale_spef.py
	python3 flow/scale_spef.py $(FINAL_RESULTS)/6_final.spef --corner 1.12 $(VIEW_STEM)_slow.spef --corner 0.88 $(VIEW_STEM)_fast.spef \
	  || (rm -f $(VIEW_STEM)_slow.spef $(VIEW_STEM)_fast.spef; false)

# the spare cells' places, for a metal-only change at the top
$(VIEW_STEM)_spares.csv: $(VIEWS)/final_layout.id scripts/spare_list.py
	python3 scripts/spare_list.py --def $(FINAL_RESULTS)/6_final.def --out $@ || (rm -f $@; false)

# abstract and netlist
$(VIEW_STEM).lef $(VIEW_STEM).v &: $(VIEWS)/final_layout.id $(VIEW_STEM)_slow.spef tools/views/write_views.tcl
	VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_LIBS="$(SLOW_LIBS)" VIEW_SPEF=$(VIEW_STEM)_slow.spef VIEW_OUT=$(VIEW_STEM) \
	  $(VIEW_RUN) tools/views/write_views.tcl > $(VIEWS)/views.log 2>&1 \
	  || (rm -f $(VIEW_STEM).lef $(VIEW_STEM).v; tail -20 $(VIEWS)/views.log; false)

# Functional constraints for each corner, in a session of its own: the port
# budgets count from the clock arrivals of the corner that is loaded, and
# write_sdc ties the driving cells to its library.
$(VIEW_STEM)_%.sdc: $(VIEWS)/final_layout.id $(VIEW_STEM)_%.spef $(SDC_FILE) tools/views/write_constraints.tcl
	VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEW_STEM)_$*.spef VIEW_SDC=$(SDC_FILE) VIEW_OUT=$@ \
	  $(VIEW_RUN) tools/views/write_constraints.tcl > $(VIEWS)/constraints_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(VIEWS)/constraints_$*.log; false)

# The timing models are written from constraints without the inputs' driving
# cell, because the model would count it into every arc from a port, the
# clocks' included.
$(VIEWS)/model_constraints.sdc: $(SDC_FILE)
	@mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

# Each corner's model is written in a session of its own, since with both
# corners loaded the fast model takes the slow clock-to-output delays.
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

$(VIEW_STEM)_%.lib: $(VIEWS)/final_layout.id $(VIEW_STEM)_%.spef $(VIEWS)/model_constraints.sdc tools/views/write_timing_model.tcl
	VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEW_STEM)_$*.spef VIEW_SDC=$(VIEWS)/model_constraints.sdc \
	  VIEW_LIBRARY=$(DESIGN_NAME)_$* VIEW_CELL=$(DESIGN_NAME) VIEW_OUT=$@ \
	  $(VIEW_RUN) tools/views/write_timing_model.tcl > $(VIEWS)/timing_model_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(VIEWS)/timing_model_$*.log; false)

# Read-back of the views as the chip top reads them: the abstract against the
# routed DEF and GDS, the netlist against the DEF, each timing model against
# flat timing of the netlist with its own corner's SPEF, and the hand-off SDC,
# alone with the views, against the project's constraints.
READBACK = $(VIEWS)/readback
READBACK_RUN = $(LAYPNR) -no_splash -threads $(VIEW_THREADS) -exit
KIT_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)
READBACK_FILES = $(addprefix $(READBACK)/,layout.txt netlist.txt timing.txt)

.PHONY: views_check
views_check: $(READBACK_FILES)
	@grep -h '^VIEWS ' $^

$(READBACK)/layout.txt: $(VIEWS)/final_layout.id $(VIEW_STEM).lef scripts/views_readback_layout.py
	@mkdir -p $(READBACK)
	python3 scripts/views_readback_layout.py --lef $(VIEW_STEM).lef --def $(FINAL_RESULTS)/6_final.def --gds $(FINAL_RESULTS)/6_final.gds \
	  --tech-lef $(TECH_LEF_FILE) --layer-map $(PLATFORM_DIR)/sg13g2.map > $@.tmp 2>&1 || (cat $@.tmp; false)
	@mv $@.tmp $@

$(READBACK)/netlist.txt: $(VIEWS)/final_layout.id $(VIEW_STEM).v scripts/views_readback_netlist.py
	@mkdir -p $(READBACK)
	python3 scripts/views_readback_netlist.py --netlist $(VIEW_STEM).v --def $(FINAL_RESULTS)/6_final.def \
	  --fill $(FILL_CELLS) > $@.tmp 2>&1 || (cat $@.tmp; false)
	@mv $@.tmp $@

# one session for each view and corner
$(READBACK)/flat_%.csv: $(VIEW_STEM).v $(VIEW_STEM)_%.spef scripts/views_readback_timing.tcl
	@mkdir -p $(READBACK)
	READBACK_VIEW=flat READBACK_LEFS="$(KIT_LEFS)" READBACK_LIBS="$(VIEW_LIBS_$*)" READBACK_NETLIST=$(VIEW_STEM).v \
	  READBACK_SPEF=$(VIEW_STEM)_$*.spef READBACK_OUT=$(READBACK)/flat_$* \
	  $(READBACK_RUN) scripts/views_readback_timing.tcl > $(READBACK)/flat_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(READBACK)/flat_$*.log; false)

$(READBACK)/model_%.csv: $(VIEW_STEM)_%.lib $(VIEW_STEM).lef scripts/views_readback_timing.tcl
	@mkdir -p $(READBACK)
	READBACK_VIEW=model READBACK_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(VIEW_STEM).lef" \
	  READBACK_LIBS="$(firstword $(VIEW_LIBS_$*)) $(VIEW_STEM)_$*.lib" READBACK_OUT=$(READBACK)/model_$* \
	  $(READBACK_RUN) scripts/views_readback_timing.tcl > $(READBACK)/model_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(READBACK)/model_$*.log; false)

$(READBACK)/handoff_%.csv: $(VIEW_STEM)_%.sdc $(VIEW_STEM).v $(VIEW_STEM)_%.spef scripts/views_readback_constraints.tcl
	@mkdir -p $(READBACK)
	READBACK_LEFS="$(KIT_LEFS)" READBACK_LIBS="$(VIEW_LIBS_$*)" READBACK_NETLIST=$(VIEW_STEM).v \
	  READBACK_SPEF=$(VIEW_STEM)_$*.spef READBACK_SDC=$(VIEW_STEM)_$*.sdc READBACK_OUT=$(READBACK)/handoff_$* \
	  $(READBACK_RUN) scripts/views_readback_constraints.tcl > $(READBACK)/handoff_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(READBACK)/handoff_$*.log; false)
	@! grep -H 'WARNING\|ERROR' $(READBACK)/handoff_$*.log || (rm -f $@; false)

$(READBACK)/project_%.csv: $(SDC_FILE) $(VIEW_STEM).v $(VIEW_STEM)_%.spef scripts/views_readback_constraints.tcl
	@mkdir -p $(READBACK)
	READBACK_LEFS="$(KIT_LEFS)" READBACK_LIBS="$(VIEW_LIBS_$*)" READBACK_NETLIST=$(VIEW_STEM).v \
	  READBACK_SPEF=$(VIEW_STEM)_$*.spef READBACK_SDC=$(SDC_FILE) READBACK_OUT=$(READBACK)/project_$* \
	  $(READBACK_RUN) scripts/views_readback_constraints.tcl > $(READBACK)/project_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(READBACK)/project_$*.log; false)

# The models leave out the resets' removal checks, which the functional mode
# holds false.
$(READBACK)/timing.txt: $(foreach corner,slow fast,$(addprefix $(READBACK)/,model_$(corner).csv flat_$(corner).csv handoff_$(corner).csv project_$(corner).csv)) \
                        $(VIEW_STEM)_slow.sdc $(VIEW_STEM)_fast.sdc scripts/views_readback_timing.py
	python3 scripts/views_readback_timing.py \
	  $(foreach corner,slow fast,--models $(corner) $(READBACK)/model_$(corner).csv $(READBACK)/flat_$(corner).csv) \
	  $(foreach corner,slow fast,--constraints $(corner) $(READBACK)/handoff_$(corner).csv $(READBACK)/project_$(corner).csv) \
	  --sdc $(VIEW_STEM)_slow.sdc $(VIEW_STEM)_fast.sdc --judged slow fast --left-out '*_rst_n:hold' --tolerance 0.005 > $@.tmp 2>&1 || (cat $@.tmp; false)
	@mv $@.tmp $@

# The abstract's outline, pins and obstructions must stay release 1.2's,
# which releases/ keeps as make views wrote it, so that the chip top keeps its
# place and routing for the block. The pins' antenna figures follow the
# wiring inside the block, so they are compared apart and only counted.
RELEASED_LEF = releases/$(DESIGN_NAME)_1_2.lef

.PHONY: lef_compare
lef_compare: $(VIEW_STEM).lef $(RELEASED_LEF)
	@grep -v '^#' $(VIEW_STEM).lef | grep -v '^ *ANTENNA' > $(VIEWS)/abstract.lef
	@grep -v '^#' $(RELEASED_LEF) | grep -v '^ *ANTENNA' > $(VIEWS)/released_abstract.lef
	@grep -v '^#' $(VIEW_STEM).lef > $(VIEWS)/abstract_antenna.lef
	@grep -v '^#' $(RELEASED_LEF) > $(VIEWS)/released_abstract_antenna.lef
	@test -s $(VIEWS)/abstract.lef -a -s $(VIEWS)/released_abstract.lef || { echo "LEF COMPARE FAIL: an abstract is empty"; false; }
	@if cmp -s $(VIEWS)/abstract.lef $(VIEWS)/released_abstract.lef; then \
	  echo "LEF COMPARE PASS: $(notdir $(VIEW_STEM)).lef equals release 1.2's in outline, pins and obstructions, $$(wc -l < $(VIEWS)/abstract.lef) lines;" \
	    "$$(diff $(VIEWS)/released_abstract_antenna.lef $(VIEWS)/abstract_antenna.lef | grep -c '^>') antenna lines differ"; \
	else \
	  diff $(VIEWS)/released_abstract.lef $(VIEWS)/abstract.lef | head -40; echo "LEF COMPARE FAIL: the abstract differs from release 1.2's"; false; \
	fi
