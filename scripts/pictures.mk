PICTURE_DEF ?= $(FINAL_RESULTS)/6_final.def
# the run named in the pictures, the last in runs/runs.csv unless given
PICTURE_RUN ?= $(shell tail -n 1 runs/runs.csv | cut -d, -f1)

# The pictures follow no rule of the flow, so that drawing them never starts
# a run of it.
.PHONY: pictures
pictures: scripts/pictures.py
	@test -s $(PICTURE_DEF) || { echo "pictures: no $(PICTURE_DEF)"; exit 1; }
	python3 scripts/pictures.py --def $(PICTURE_DEF) $(addprefix --lef ,$(CELL_LEF_FILE) $(ADDITIONAL_LEFS)) \
	  --run $(PICTURE_RUN) --floorplan doc/layout.png --routed doc/layout_routed.png
