# Hand-off views of both levels

# The top's views are made from the final top in TOP_FINAL and written to
# TOP_VIEWS, so that a finished build kept elsewhere can be used.
TOP_FINAL ?= $(TOP)
TOP_VIEWS ?= $(TOP)/views
VIEWS_CHECK ?= build/checks/views
VIEWS_THREADS ?= 2

# Lane
# Netlist, function constraints, parasitics and GDS come from the
# Makefile, the abstract and timing models from top.mk. Only the shift
# constraints are added here.
$(LANE)/views/ec_lane.shift.sdc: $(LANE)/8_final.odb $(LANE)/8_final_slow.spef \
		$(call stamp,views_shift,$(SESSION) constraints/ec_lane.shift.sdc flow/common/derates.tcl scripts/top_views_sdc.tcl)
	@mkdir -p $(LANE)/views
	$(call run,views_shift,DESIGN=ec_lane MODE=shift FLOW_THREADS=$(VIEWS_THREADS) \
		DESIGN_DB=$(LANE)/8_final.odb DESIGN_SPEF=$(LANE)/8_final_slow.spef SDC_FILE=$@ \
		$(OPENROAD) scripts/top_views_sdc.tcl)

spef_corner_SS := slow
spef_corner_TT := typical
spef_corner_FF := fast

# Lane early models
# Written from the lane's final and its late model, for the top's early
# model of the outputs that the lanes drive (scan_out)
$(LANE_VIEWS)/ec_lane_%_early.lib: $(LANE_VIEWS)/ec_lane_%.lib $(LANE)/8_final.odb $(LANE_SPEFS) \
		$(call top_stamp,lane_early_views,flow/common/kit.tcl scripts/early_model.tcl scripts/lane_early_view.tcl)
	$(call top_run,lane_early_view_$*,CORNER=$* FLOW_THREADS=$(VIEWS_THREADS) LANE_DB=$(LANE)/8_final.odb \
		LANE_SPEF=$(LANE)/8_final_$(spef_corner_$*).spef \
		VIEWS_DIR=$(LANE_VIEWS) $(OPENROAD) scripts/lane_early_view.tcl)

LANE_EARLY_VIEWS := $(foreach corner,SS TT FF,$(LANE_VIEWS)/ec_lane_$(corner)_early.lib)
LANE_VIEW_SET := $(LANE_HANDOFF) $(LANE_VIEW_FILES) $(LANE_VIEWS)/ec_lane_TT.lib $(LANE)/views/ec_lane.shift.sdc $(LANE_EARLY_VIEWS)

# Top netlist, GDS and function constraints, as the final top wrote them
$(TOP_VIEWS)/ec_top.v $(TOP_VIEWS)/ec_top.gds $(TOP_VIEWS)/ec_top.sdc: $(TOP_VIEWS)/ec_top.%: $(TOP_FINAL)/8_final.%
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# Top parasitics, timing models and abstract
# One openroad session for each corner, which extracts the final top,
# reads that corner's lane model and writes the top's late and early
# models. The slow one also writes the abstract.
top_view_env = CORNER=$(1) FLOW_THREADS=$(VIEWS_THREADS) LANE_VIEWS=$(LANE_VIEWS) \
	TOP_DB=$(TOP_FINAL)/8_final.odb VIEWS_DIR=$(TOP_VIEWS)

$(TOP_VIEWS)/ec_top_%.lib: $(TOP_FINAL)/8_final.odb $(LANE_VIEWS)/ec_lane.lef $(LANE_VIEWS)/ec_lane_%.lib \
		$(LANE_VIEWS)/ec_lane_%_early.lib $(call top_stamp,top_views,$(SESSION) scripts/early_model.tcl scripts/top_views.tcl)
	@mkdir -p $(TOP_VIEWS)
	$(call top_run,top_views_$*,$(call top_view_env,$*) $(OPENROAD) scripts/top_views.tcl)

$(TOP_VIEWS)/ec_top_%_early.lib: $(TOP_VIEWS)/ec_top_%.lib
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(TOP_VIEWS)/ec_top.lef $(TOP_VIEWS)/ec_top_slow.spef: $(TOP_VIEWS)/ec_top_SS.lib
$(TOP_VIEWS)/ec_top_typical.spef: $(TOP_VIEWS)/ec_top_TT.lib
$(TOP_VIEWS)/ec_top_fast.spef: $(TOP_VIEWS)/ec_top_FF.lib

# Top shift constraints
# They read the slow parasitics, which the slow session writes beside its
# model. The rule names the model, since a file made by another rule's
# recipe does not rebuild its users.
$(TOP_VIEWS)/ec_top.shift.sdc: $(TOP_VIEWS)/ec_top_SS.lib $(LANE_VIEWS)/ec_lane.lef $(LANE_VIEWS)/ec_lane_SS.lib \
		$(call top_stamp,top_views_shift,$(SESSION) constraints/ec_top.shift.sdc scripts/top_views_sdc.tcl)
	$(call top_run,top_views_shift,DESIGN=ec_top MODE=shift FLOW_THREADS=$(VIEWS_THREADS) LANE_VIEWS=$(LANE_VIEWS) \
		DESIGN_DB=$(TOP_FINAL)/8_final.odb DESIGN_SPEF=$(TOP_VIEWS)/ec_top_slow.spef SDC_FILE=$@ \
		$(OPENROAD) scripts/top_views_sdc.tcl)

TOP_VIEW_SET := $(addprefix $(TOP_VIEWS)/,ec_top.v ec_top.gds ec_top.sdc ec_top.shift.sdc ec_top.lef \
	ec_top_SS.lib ec_top_TT.lib ec_top_FF.lib ec_top_SS_early.lib ec_top_TT_early.lib ec_top_FF_early.lib \
	ec_top_slow.spef ec_top_typical.spef ec_top_fast.spef)

# Top models against flat timing
# Each corner in an sta session of its own, from the hand-off netlists and
# parasitics of both levels. TOP_MODELS names another folder of models,
# such as an earlier release's, to compare in its place. A release that
# wrote no early model gives its late one for both.
TOP_MODELS ?= $(TOP_VIEWS)
TOP_EARLY_SUFFIX ?= _early
views_check = @mkdir -p $(VIEWS_CHECK); \
	CORNER=$(1) FLOW_THREADS=$(VIEWS_THREADS) TOP_LIB=$(TOP_MODELS)/ec_top_$(1).lib \
	TOP_EARLY_LIB=$(TOP_MODELS)/ec_top_$(1)$(TOP_EARLY_SUFFIX).lib \
	TOP_NETLIST=$(TOP_VIEWS)/ec_top.v TOP_SPEF=$(TOP_VIEWS)/ec_top_$(2).spef \
	LANE_NETLIST=$(LANE)/views/ec_lane.v LANE_SPEF=$(LANE)/views/ec_lane_$(2).spef \
	sta -no_init -exit scripts/top_liberty_check.tcl > $(VIEWS_CHECK)/top_liberty_$(1).log 2>&1; \
	status=$$?; grep -h '^check:' $(VIEWS_CHECK)/top_liberty_$(1).log; \
	[ $$status -eq 0 ] || { echo "see $(VIEWS_CHECK)/top_liberty_$(1).log"; exit 1; }; \
	touch $@

VIEWS_CHECK_INPUTS := $(TOP_VIEWS)/ec_top.v $(LANE)/views/ec_lane.v scripts/top_liberty_check.tcl

$(VIEWS_CHECK)/top_liberty_SS.ok: $(TOP_MODELS)/ec_top_SS.lib $(TOP_MODELS)/ec_top_SS$(TOP_EARLY_SUFFIX).lib \
		$(TOP_VIEWS)/ec_top_slow.spef $(LANE)/views/ec_lane_slow.spef $(VIEWS_CHECK_INPUTS)
	$(call views_check,SS,slow)

$(VIEWS_CHECK)/top_liberty_TT.ok: $(TOP_MODELS)/ec_top_TT.lib $(TOP_MODELS)/ec_top_TT$(TOP_EARLY_SUFFIX).lib \
		$(TOP_VIEWS)/ec_top_typical.spef $(LANE)/views/ec_lane_typical.spef $(VIEWS_CHECK_INPUTS)
	$(call views_check,TT,typical)

$(VIEWS_CHECK)/top_liberty_FF.ok: $(TOP_MODELS)/ec_top_FF.lib $(TOP_MODELS)/ec_top_FF$(TOP_EARLY_SUFFIX).lib \
		$(TOP_VIEWS)/ec_top_fast.spef $(LANE)/views/ec_lane_fast.spef $(VIEWS_CHECK_INPUTS)
	$(call views_check,FF,fast)

.PHONY: views views-check
views-check: $(VIEWS_CHECK)/top_liberty_SS.ok $(VIEWS_CHECK)/top_liberty_TT.ok $(VIEWS_CHECK)/top_liberty_FF.ok
views: $(LANE_VIEW_SET) $(TOP_VIEW_SET) views-check
