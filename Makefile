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
LANE_RTL ?= rtl/common/ec_size_pkg.sv rtl/common/ec_clock_gate.sv rtl/common/ec_divider.sv $(sort $(wildcard rtl/lane/*.sv))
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
	grep -h -E '^(synth|floorplan|place|check|scan|cts|grt|route|eco|repair|final):' $(LANE)/logs/$(1).log || true; \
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

# Clock tree and routing
# Timing is repaired in one session for each corner, since the divided
# clocks' latency is only right with one corner loaded.
LANE_REPAIR := $(SESSION) $(LANE_SDC) flow/common/reports.tcl flow/lane/routing.tcl flow/lane/repair.tcl flow/lane/shift_ports.tcl
lane_repair = $(call run,$(1)_$(2),STAGE=$(1) CORNER=$(2) $(OPENROAD) flow/lane/repair.tcl)

$(LANE)/5_cts.odb: $(LANE)/4_place.odb $(call stamp,5_cts,$(LANE_REPAIR) flow/lane/cts.tcl)
	$(call run,5_cts,$(OPENROAD) flow/lane/cts.tcl)
	$(call lane_repair,5_cts,fast)
	$(call lane_repair,5_cts,slow)

$(LANE)/6_grt.odb: $(LANE)/5_cts.odb $(call stamp,6_grt,$(LANE_REPAIR) flow/lane/grt.tcl)
	cp $< $@
	$(call lane_repair,6_grt,fast)
	$(call lane_repair,6_grt,slow)
	$(call run,6_grt,$(OPENROAD) flow/lane/grt.tcl)

$(LANE)/7_route.odb: $(LANE)/6_grt.odb $(call stamp,7_route,$(SESSION) flow/lane/routing.tcl flow/lane/route.tcl)
	$(call run,7_route,$(OPENROAD) flow/lane/route.tcl)

# Hold ECO on the routed lane: one session a corner, fast first. Each
# extracts the layout and adds hold buffers where an endpoint is under the
# margin in function or in shift. The lane is then routed again, and both
# corners are reported on the new extraction.
$(LANE)/7_eco.odb: $(LANE)/7_route.odb $(call stamp,7_eco,$(SESSION) $(LANE_SDC) flow/common/reports.tcl flow/lane/routing.tcl flow/lane/shift_ports.tcl flow/lane/eco.tcl flow/lane/eco_route.tcl)
	cp $< $@
	$(call run,7_eco_fast,CORNER=fast $(OPENROAD) flow/lane/eco.tcl)
	$(call run,7_eco_slow,CORNER=slow $(OPENROAD) flow/lane/eco.tcl)
	$(call run,7_eco_route,$(OPENROAD) flow/lane/eco_route.tcl)
	$(call run,7_eco_check_fast,CORNER=fast ECO_CHECK=1 $(OPENROAD) flow/lane/eco.tcl)
	$(call run,7_eco_check_slow,CORNER=slow ECO_CHECK=1 $(OPENROAD) flow/lane/eco.tcl)

# Fill, database, DEF and netlist, then parasitics and timing per corner
LANE_CORNERS := slow typical fast
LANE_SPEFS := $(foreach corner,$(LANE_CORNERS),$(LANE)/8_final_$(corner).spef)

$(LANE)/8_final.odb: $(LANE)/7_eco.odb $(call stamp,8_final,$(SESSION) flow/lane/final.tcl)
	$(call run,8_final,$(OPENROAD) flow/lane/final.tcl)

$(LANE)/8_final.def $(LANE)/8_final.v: $(LANE)/8_final.odb
$(LANE)/8_final.sdc: $(LANE)/8_final_slow.spef

$(LANE)/8_final_%.spef: $(LANE)/8_final.odb $(call stamp,8_report,$(SESSION) $(LANE_SDC) flow/common/reports.tcl flow/lane/report.tcl)
	$(call run,8_report_$*,CORNER=$* $(OPENROAD) flow/lane/report.tcl)

# GDS by KLayout from the platform's cell layouts. The technology file's
# LEF paths count from the DEF's folder. The SRAMs have no layout.
LANE_GDS_CELLS := $(foreach flavor,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LANE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

$(LANE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LANE_LEFS) --reference-dir $(LANE)

$(LANE)/8_final.gds: $(LANE)/8_final.odb $(LANE)/klayout.lyt
	$(call run,8_gds,GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=ec_lane \
		-rd in_def=$(LANE)/8_final.def -rd in_files="$(LANE_GDS_CELLS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views besides the abstract and timing models of top.mk
LANE_HANDOFF := $(LANE)/views/ec_lane.v $(LANE)/views/ec_lane.sdc \
	$(foreach corner,$(LANE_CORNERS),$(LANE)/views/ec_lane_$(corner).spef) $(LANE)/views/ec_lane.gds

$(LANE)/views/ec_lane.v $(LANE)/views/ec_lane.sdc $(LANE)/views/ec_lane.gds: $(LANE)/views/ec_lane.%: $(LANE)/8_final.% $(LANE_SPEFS)
	@mkdir -p $(LANE)/views
	cp $< $@

$(LANE)/views/ec_lane_%.spef: $(LANE)/8_final_%.spef
	@mkdir -p $(LANE)/views
	cp $< $@

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-check lane-early lane-ci lane-clean
.PHONY: lane-cts lane-grt lane-route lane-eco lane-final
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb $(LANE)/reports/modes.ok
lane-check: $(LANE)/reports/floorplan.ok
lane-cts: $(LANE)/5_cts.odb
lane-grt: $(LANE)/6_grt.odb
lane-route: $(LANE)/7_route.odb
lane-eco: $(LANE)/7_eco.odb
lane-final: $(LANE)/8_final.gds $(LANE_SPEFS)
lane-views: $(LANE_HANDOFF)

# Constraints and taps of the placed lane, judged by the sign-off command
lane-early: $(LANE)/4_place.odb
	$(SIGNOFF) run signoff/ec_lane.toml --early $(LANE)/4_place.odb

lane-ci: lane-place lane-check lane-early

lane-clean:
	rm -rf $(LANE)

# The test command: every CI step, counted, with the totals last
.PHONY: ci
ci:
	bash scripts/ci.sh

-include flow/top/top.mk

# The routed lane's timing models read its extracted parasitics
$(LANE)/views/ec_lane_SS.lib: $(LANE_VIEW_SPEF)
-include flow/checks.mk
-include flow/divider.mk
-include flow/drc.mk
-include flow/signoff.mk
-include flow/views.mk
-include flow/lane_model.mk
-include flow/eco.mk
