# Sign-off: every level to GDS, the sign-off command on each, then the
# project's own checks. The lane is signed off first, since the top's
# 'levels' check reads the lane's report.

# Run as 'make -j3 signoff'. The lane's routes take 14 threads, since
# nothing else can run before the lane's views exist. The lane's
# sign-off (4 jobs) and then the lane's whole-die DRC windows (4 jobs,
# flow/drc.mk) run beside the top's flow, whose first route takes 10
# threads; the top's ECO route runs alone on 14. The project's checks,
# the views and the rest of the whole-die DRC (8 jobs) run beside the
# top's sign-off (6 jobs).
SIGNOFF_RECORD ?= --record
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 6

.PHONY: signoff signoff-lane signoff-top project-checks

signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/ec_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_RECORD) --out build/signoff/ec_lane

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/ec_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) --out build/signoff/ec_top

project-checks: lane-final top-final
	bash tests/divider_phase/run.sh
	$(MAKE) divider-netlist
	bash tests/four_state/run.sh
	$(MAKE) -k checks

drc-whole: lane-final top-final

# Release 1.1's ECO signs off after release 1.0 (flow/eco.mk)
eco-signoff-lane: signoff-top

signoff: signoff-lane signoff-top project-checks drc-whole views eco-signoff

# Release: the command's release bars on both levels of a finished build,
# each into its own folder. Nothing is built here, so a missing final
# fails the command rather than starting the flow. The top's 'levels'
# check reads the lane's latest passing run under build/signoff (the
# fourth clean build's top read build/signoff/ec_lane_release), so the
# lane's release run comes first. Nothing else runs by then, so each
# takes 12 jobs.
.PHONY: release release-lane release-top
RELEASE_JOBS ?= 12

release: release-top

release-lane:
	$(SIGNOFF) run signoff/ec_lane.toml --release -j $(RELEASE_JOBS) --out build/signoff/ec_lane_release

release-top: release-lane
	$(SIGNOFF) run signoff/ec_top.toml --release -j $(RELEASE_JOBS) --out build/signoff/ec_top_release

# Release runs of release 1.1's ECO, the lane's first for the same reason
.PHONY: release-eco release-eco-lane release-eco-top

release-eco: release-eco-top

release-eco-lane:
	$(SIGNOFF) run signoff/ec_lane-round.toml --release -j $(RELEASE_JOBS) --out build/signoff/ec_lane-round_release

release-eco-top: release-eco-lane
	$(SIGNOFF) run signoff/ec_top-round.toml --release -j $(RELEASE_JOBS) --out build/signoff/ec_top-round_release
