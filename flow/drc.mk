# Whole-die DRC: the deck's back-end rules on the whole top, and the full
# deck on every 10 um window of the lane and of the top outside its lanes

DRC_TOP_GDS ?= $(TOP)/8_final.gds
DRC_LANE_GDS ?= $(LANE)/8_final.gds
DRC_WHOLE ?= build/checks/drc_whole
DRC_JOBS ?= 8
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)

# About an hour and a half at eight jobs (runs/top_drc_whole.rst), so it
# runs in make signoff and not in CI
.PHONY: drc-whole
drc-whole:
	@mkdir -p $(DRC_WHOLE)
	$(DRC_PYTHON) scripts/drc_whole.py --top-gds $(DRC_TOP_GDS) --lane-gds $(DRC_LANE_GDS) \
		--out $(DRC_WHOLE) --jobs $(DRC_JOBS) 2>&1 | tee $(DRC_WHOLE)/run.log
