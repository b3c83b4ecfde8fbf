# Sign-off: every level to GDS, the sign-off command on each, then the
# project's own checks. The lane is signed off first, since the top's
# 'levels' check reads the lane's report.

.PHONY: signoff signoff-lane signoff-top project-checks

signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/ec_lane.toml -j 8 --out build/signoff/ec_lane

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/ec_top.toml -j 8 --out build/signoff/ec_top

project-checks: lane-final top-final
	bash tests/divider_phase/run.sh
	$(MAKE) divider-netlist
	bash tests/four_state/run.sh
	$(MAKE) -k checks

signoff: signoff-lane signoff-top project-checks views
