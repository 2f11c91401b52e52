VIEWS ?= $(CURDIR)/build/views
VIEW_THREADS ?= 4
VIEW_RUN = $(LAYPNR) -no_splash -threads $(VIEW_THREADS) -exit
VIEW_LAYOUT = $(RESULTS)/6_final.odb
VIEW_STEM = $(VIEWS)/$(DESIGN_NAME)
VIEW_FILES = $(addprefix $(VIEW_STEM),.lef .v .sdc _slow.lib _fast.lib _slow.spef _fast.spef)

.PHONY: views final_layout_changes
views: $(VIEW_FILES)
	@for view in $^; do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	@ls -l $^

# The views follow the routed database's name and time, not its rule, so that
# they never start a run of the flow.
$(VIEWS)/final_layout.id: final_layout_changes
	@for file in $(VIEW_LAYOUT) $(RESULTS)/6_final.spef; do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mkdir -p $(VIEWS)
	@stat -c '%n %Y' $(VIEW_LAYOUT) $(RESULTS)/6_final.spef > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Sign-off times the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times it, so the top gets the same scaled copies.
$(VIEW_STEM)_slow.spef $(VIEW_STEM)_fast.spef &: $(VIEWS)/final_layout.id flow/scale_spef.py
	python3 flow/scale_spef.py $(RESULTS)/6_final.spef --corner 1.12 $(VIEW_STEM)_slow.spef --corner 0.88 $(VIEW_STEM)_fast.spef \
	  || (rm -f $(VIEW_STEM)_slow.spef $(VIEW_STEM)_fast.spef; false)

# abstract, netlist and functional constraints
$(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM).sdc &: $(VIEWS)/final_layout.id $(VIEW_STEM)_slow.spef $(SDC_FILE) tools/views/write_views.tcl
	VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_LIBS="$(SLOW_LIBS)" VIEW_SPEF=$(VIEW_STEM)_slow.spef VIEW_SDC=$(SDC_FILE) VIEW_OUT=$(VIEW_STEM) \
	  $(VIEW_RUN) tools/views/write_views.tcl > $(VIEWS)/views.log 2>&1 \
	  || (rm -f $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM).sdc; tail -20 $(VIEWS)/views.log; false)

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
