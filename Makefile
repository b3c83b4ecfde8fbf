# Changde-EC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := lane-place

export FLOW_HOME ?= /opt/orfs/flow

YOSYS := yosys
OPENROAD := openroad -exit -no_init
SIGNOFF := signoff

LANE := build/ec_lane
LANE_RTL ?= rtl/common/ec_clock_gate.sv rtl/common/ec_divider.sv $(sort $(wildcard rtl/lane/*.sv))
export LANE_RTL

# Content stamps
# The checkout is laid out afresh in every session while build/ is kept, so
# file dates say nothing. Each stage depends on a stamp that holds a hash of
# its sources and is rewritten only when that hash changes.
stamp = $(shell mkdir -p $(LANE)/stamps; \
	hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	[ "$$(cat $(LANE)/stamps/$(1).sha 2>/dev/null)" = "$$hash" ] || echo $$hash > $(LANE)/stamps/$(1).sha; \
	echo $(LANE)/stamps/$(1).sha)

# Run one step into its log, print its summary lines and its time
define run
	@mkdir -p $(LANE)/logs
	@start=$$(date +%s); \
	$(2) > $(LANE)/logs/$(1).log 2>&1 || { tail -n 40 $(LANE)/logs/$(1).log; echo "$(1) failed, see $(LANE)/logs/$(1).log"; exit 1; }; \
	grep -h -E '^(synth|floorplan|place|check|scan):' $(LANE)/logs/$(1).log || true; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LANE)/logs/$(1).log
endef

SESSION := flow/common/kit.tcl flow/common/session.tcl
LANE_SDC := constraints/ec_lane.func.sdc constraints/ec_lane.shift.sdc flow/common/derates.tcl

# Lane stages
$(LANE)/1_synth.v: $(call stamp,1_synth,flow/common/kit.tcl flow/lane/synth.tcl $(LANE_RTL))
	$(call run,1_synth,$(YOSYS) -c flow/lane/synth.tcl)

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v $(call stamp,2_floorplan,$(SESSION) flow/lane/floorplan.tcl flow/lane/scan.tcl)
	$(call run,2_floorplan,$(OPENROAD) flow/lane/floorplan.tcl)

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb $(call stamp,3_pdn,$(SESSION) flow/lane/pdn.tcl)
	$(call run,3_pdn,$(OPENROAD) flow/lane/pdn.tcl)

$(LANE)/4_place.odb: $(LANE)/3_pdn.odb $(call stamp,4_place,$(SESSION) $(LANE_SDC) flow/lane/place.tcl flow/lane/scan.tcl)
	$(call run,4_place,$(OPENROAD) flow/lane/place.tcl)

# Both modes' constraints on the placed lane
$(LANE)/reports/modes.ok: $(LANE)/4_place.odb $(call stamp,modes,$(SESSION) $(LANE_SDC) flow/lane/check_mode.tcl)
	$(call run,4_check_func,MODE=func $(OPENROAD) flow/lane/check_mode.tcl)
	$(call run,4_check_shift,MODE=shift $(OPENROAD) flow/lane/check_mode.tcl)
	touch $@

# Floorplan and scan targets
$(LANE)/reports/floorplan.ok: $(LANE)/4_place.odb $(call stamp,floorplan_check,$(SESSION) scripts/check_floorplan.tcl)
	$(call run,4_check_floorplan,LANE_DB=$(LANE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	touch $@

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-check lane-early lane-ci lane-clean
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb $(LANE)/reports/modes.ok
lane-check: $(LANE)/reports/floorplan.ok

# Constraints and taps of the placed lane, judged by the sign-off command
lane-early: $(LANE)/4_place.odb
	$(SIGNOFF) run signoff/ec_lane.toml --early $(LANE)/4_place.odb

lane-ci: lane-place lane-check lane-early

lane-clean:
	rm -rf $(LANE)

# Other levels and steps add their own rules to ci
.PHONY: ci
ci:: lane-ci

-include flow/top/top.mk
