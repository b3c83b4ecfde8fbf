# Whole-die DRC: the deck's back-end rules on the whole top, and the full
# deck on every 10 um window of the lane and of the top outside its lanes

DRC_TOP_GDS ?= $(TOP)/8_final.gds
DRC_LANE_GDS ?= $(LANE)/8_final.gds
DRC_WHOLE ?= build/checks/drc_whole
DRC_JOBS ?= 8
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)

# About an hour and a half at eight jobs (runs/top_drc_whole.rst), so it
# runs in make signoff and not in CI. The lane's windows (part 2) need only
# the lane's GDS: they run first, into a saved part that the whole run
# reads back, so that make signoff can check them while the top is being
# built. DRC_AFTER orders them after the lane's sign-off there, which keeps
# the cores to the machine's count; 'make drc-whole DRC_AFTER=' leaves
# that order out.
DRC_LANE_JOBS ?= 4
DRC_LANE_PART_DIR ?= build/checks/drc_whole_lane
DRC_LANE_PART := $(DRC_LANE_PART_DIR)/part2.json
DRC_AFTER ?= signoff-lane

$(DRC_LANE_PART): $(DRC_LANE_GDS) scripts/drc_whole.py | $(DRC_AFTER)
	@mkdir -p $(DRC_LANE_PART_DIR)
	$(DRC_PYTHON) scripts/drc_whole.py --parts 2 --lane-gds $(DRC_LANE_GDS) --lane-part-out $@.tmp \
		--out $(DRC_LANE_PART_DIR) --jobs $(DRC_LANE_JOBS) 2>&1 | tee $(DRC_LANE_PART_DIR)/run.log
	mv $@.tmp $@

.PHONY: drc-whole drc-lane-part
drc-lane-part: $(DRC_LANE_PART)

drc-whole: $(DRC_LANE_PART)
	@mkdir -p $(DRC_WHOLE)
	$(DRC_PYTHON) scripts/drc_whole.py --top-gds $(DRC_TOP_GDS) --lane-gds $(DRC_LANE_GDS) \
		--lane-part $(DRC_LANE_PART) --out $(DRC_WHOLE) --jobs $(DRC_JOBS) 2>&1 | tee $(DRC_WHOLE)/run.log
