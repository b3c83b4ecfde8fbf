# Top level: lane views, then the top's own stages

TOP ?= build/ec_top
TOP_RTL ?= rtl/common/ec_clock_gate.sv rtl/common/ec_divider.sv $(sort $(wildcard rtl/top/*.sv))
export TOP_RTL
export TOP_BUILD = $(TOP)

# The lane's views come from its latest database. Before the lane is
# routed that is the placed one, with estimated wires; set LANE_VIEW_SPEF
# with a routed database.
LANE_VIEWS ?= $(LANE)/views
LANE_VIEW_DB ?= $(LANE)/4_place.odb
LANE_VIEW_SPEF ?=
export LANE_VIEWS

# Content stamps and logged steps, as for the lane, under the top's folder
top_stamp = $(shell mkdir -p $(TOP)/stamps; \
	hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	[ "$$(cat $(TOP)/stamps/$(1).sha 2>/dev/null)" = "$$hash" ] || echo $$hash > $(TOP)/stamps/$(1).sha; \
	echo $(TOP)/stamps/$(1).sha)

define top_run
	@mkdir -p $(TOP)/logs
	@start=$$(date +%s); \
	$(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP)/logs/$(1).log; echo "$(1) failed, see $(TOP)/logs/$(1).log"; exit 1; }; \
	grep -h -E '^(synth|floorplan|place|check):' $(TOP)/logs/$(1).log || true; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP)/logs/$(1).log
endef

TOP_SESSION := $(SESSION) flow/top/session.tcl
TOP_SDC := constraints/ec_top.func.sdc constraints/ec_top.shift.sdc
LANE_VIEW_FILES := $(LANE_VIEWS)/ec_lane.lef $(LANE_VIEWS)/ec_lane_SS.lib $(LANE_VIEWS)/ec_lane_FF.lib

# Lane views
# One openroad session for each corner. The slow one also writes the LEF.
# The top's flow times SS and FF, and sign-off also wants a typical view
# for power.
lane_view_env = CORNER=$(1) LANE_DB=$(LANE_VIEW_DB) VIEWS_DIR=$(LANE)/views \
	$(if $(LANE_VIEW_SPEF),LANE_SPEF=$(LANE_VIEW_SPEF))

$(LANE)/views/ec_lane_SS.lib: $(LANE_VIEW_DB) $(call top_stamp,lane_views,flow/common/kit.tcl scripts/lane_views.tcl)
	@mkdir -p $(LANE)/views
	$(call top_run,lane_views_ss,$(call lane_view_env,SS) $(OPENROAD) scripts/lane_views.tcl)

$(LANE)/views/ec_lane.lef: $(LANE)/views/ec_lane_SS.lib

$(LANE)/views/ec_lane_FF.lib: $(LANE)/views/ec_lane_SS.lib
	$(call top_run,lane_views_ff,$(call lane_view_env,FF) $(OPENROAD) scripts/lane_views.tcl)

$(LANE)/views/ec_lane_TT.lib: $(LANE)/views/ec_lane_SS.lib
	$(call top_run,lane_views_tt,$(call lane_view_env,TT) $(OPENROAD) scripts/lane_views.tcl)

# Top stages
$(TOP)/1_synth.v: $(LANE_VIEWS)/ec_lane_SS.lib $(call top_stamp,1_synth,flow/common/kit.tcl flow/top/synth.tcl $(TOP_RTL))
	$(call top_run,1_synth,$(YOSYS) -c flow/top/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(LANE_VIEW_FILES) $(call top_stamp,2_floorplan,$(TOP_SESSION) flow/top/floorplan.tcl)
	$(call top_run,2_floorplan,$(OPENROAD) flow/top/floorplan.tcl)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(call top_stamp,3_pdn,$(TOP_SESSION) flow/top/pdn.tcl)
	$(call top_run,3_pdn,$(OPENROAD) flow/top/pdn.tcl)

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(call top_stamp,4_place,$(TOP_SESSION) $(TOP_SDC) flow/top/place.tcl)
	$(call top_run,4_place,$(OPENROAD) flow/top/place.tcl)

.PHONY: lane-views top-synth top-floorplan top-pdn top-place top-early top-early-synth top-ci top-clean
lane-views: $(LANE_VIEW_FILES) $(LANE_VIEWS)/ec_lane_TT.lib
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# Constraints and taps of the placed top, judged by the sign-off command
top-early: $(TOP)/4_place.odb
	$(SIGNOFF) run signoff/ec_top.toml --early $(TOP)/4_place.odb

# CI places only the lane, so the top's constraints are judged on its
# netlist, against the views of the lane that CI placed
top-early-synth: $(TOP)/1_synth.v $(LANE_VIEWS)/ec_lane_TT.lib
	$(SIGNOFF) run signoff/ec_top.toml --early $(TOP)/1_synth.v

top-ci: top-early-synth

ifneq ($(wildcard signoff/ec_top.toml),)
ci:: top-ci
endif

top-clean:
	rm -rf $(TOP) $(LANE)/views
