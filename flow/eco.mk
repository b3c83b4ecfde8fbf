# Release 1.1: the rounding ECO on release 1.0's finished layout
#
# Release 1.0's RTL, model and testbench stay as they are, and so do its
# flow scripts. The patches in eco/ are applied to a copy under
# build/eco/src, which the ECO's synthesis, benches and sign-off read.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv))

eco_stamp = $(shell mkdir -p $(ECO)/stamps; \
	hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	[ "$$(cat $(ECO)/stamps/$(1).sha 2>/dev/null)" = "$$hash" ] || echo $$hash > $(ECO)/stamps/$(1).sha; \
	echo $(ECO)/stamps/$(1).sha)

$(ECO_SRC)/applied: $(call eco_stamp,src,$(ECO_BASE) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Lane scratch folder
# The lane's scripts write to build/ec_lane, so they run unchanged in a
# scratch folder whose build/ec_lane is the ECO lane. It holds links to
# the flow, scripts and constraints, and build/eco/ec_lane links to it.
ECO_WORK := $(ECO)/work
ECO_LANE := $(ECO_WORK)/build/ec_lane
ECO_TOP := $(ECO)/ec_top
ECO_LANE_RTL := $(patsubst rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(LANE_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_THREADS ?= 8
ECO_LIBS = $(shell echo 'source flow/common/kit.tcl; foreach m $$kit_macros {lappend l [kit_macro_liberty $$m]}; puts [concat [kit_liberty SS L] [kit_liberty SS R] $$l]' | tclsh)

$(ECO_WORK)/ready:
	mkdir -p $(ECO_LANE) $(ECO)/logs
	ln -sfn $(CURDIR)/flow $(ECO_WORK)/flow
	ln -sfn $(CURDIR)/scripts $(ECO_WORK)/scripts
	ln -sfn $(CURDIR)/constraints $(ECO_WORK)/constraints
	ln -sfn work/build/ec_lane $(ECO)/ec_lane
	touch $@

# Run one ECO step into its log
define eco_run
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); \
	( $(2) ) > $(CURDIR)/$(ECO)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO)/logs/$(1).log; echo "$(1) failed, see $(ECO)/logs/$(1).log"; exit 1; }; \
	grep -h -E '^(synth|eco|eco cones|eco changed|eco jog|final|views|check):' $(ECO)/logs/$(1).log || true; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/$(1).log
endef

# Lane synthesis with release 1.0's script
$(ECO_LANE)/1_synth.v: $(ECO_WORK)/ready $(ECO_SRC)/applied $(call eco_stamp,lane_synth,flow/common/kit.tcl flow/lane/synth.tcl)
	$(call eco_run,lane_synth,cd $(ECO_WORK) && LANE_RTL="$(ECO_LANE_RTL)" $(YOSYS) -c flow/lane/synth.tcl)

# Changed registers and the patch of the lane
# The RTL equivalence of both releases names the changed signals, and the
# registers that read them are the patch's roots. Their fan-in cones in
# the new netlist replace the old ones in the layout.
$(ECO)/ec_lane_patch.json: $(ECO_LANE)/1_synth.v $(LANE)/1_synth.v $(call eco_stamp,lane_cones,scripts/eco_changed.tcl scripts/eco_cones.py)
	$(call eco_run,lane_changed,TOP=ec_lane OLD_RTL="$(LANE_RTL)" NEW_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(LANE_RTL))" \
		UNPROVEN=$(ECO)/ec_lane_changed.txt RTL_JSON=$(ECO)/ec_lane_rtl.json $(YOSYS) -c scripts/eco_changed.tcl)
	$(call eco_run,lane_cones,python3 scripts/eco_cones.py --old $(LANE)/1_synth.v --new $(ECO_LANE)/1_synth.v \
		--liberty $(ECO_LIBS) --unproven $(ECO)/ec_lane_changed.txt --rtl-json $(ECO)/ec_lane_rtl.json --top ec_lane --out $@)

# Lane layout: the patch on release 1.0's final, then the lane's own
# final, extraction, GDS and views
$(ECO_LANE)/7_eco.odb: $(ECO)/ec_lane_patch.json $(LANE)/8_final.odb $(call eco_stamp,lane_patch,$(SESSION) flow/lane/routing.tcl flow/eco/patch.tcl)
	$(call eco_run,lane_patch,DESIGN=ec_lane ECO_WORK=$(ECO_LANE) START_DB=$(LANE)/8_final.odb ROUTING_TCL=flow/lane/routing.tcl \
		PATCH_JSON=$< OUT_DB=$@ ECO_SDC=constraints/ec_lane.func.sdc ECO_SETUP_MARGIN=40 \
		FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) flow/eco/patch.tcl)

# In a whole make the lane's patch waits for the top's routes, so that
# the two routers do not share the cores
$(ECO_LANE)/7_eco.odb: | $(TOP)/8_final.odb

$(ECO_LANE)/8_final.odb: $(ECO_LANE)/7_eco.odb
	$(call eco_run,lane_final,cd $(ECO_WORK) && $(OPENROAD) flow/lane/final.tcl)

$(ECO_LANE)/8_final.def $(ECO_LANE)/8_final.v: $(ECO_LANE)/8_final.odb
$(ECO_LANE)/8_final.sdc: $(ECO_LANE)/8_final_slow.spef

$(ECO_LANE)/8_final_%.spef: $(ECO_LANE)/8_final.odb
	$(call eco_run,lane_report_$*,cd $(ECO_WORK) && CORNER=$* $(OPENROAD) flow/lane/report.tcl)

ECO_LANE_SPEFS := $(foreach corner,$(LANE_CORNERS),$(ECO_LANE)/8_final_$(corner).spef)

$(ECO_LANE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(ECO_WORK)/ready
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LANE_LEFS) --reference-dir $(ECO_LANE)

$(ECO_LANE)/8_final.gds: $(ECO_LANE)/8_final.odb $(ECO_LANE)/klayout.lyt
	$(call eco_run,lane_gds,GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=ec_lane \
		-rd in_def=$(ECO_LANE)/8_final.def -rd in_files="$(LANE_GDS_CELLS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(ECO_LANE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py)

# Lane views: the models in one session a corner, the early models after them
ECO_LANE_VIEWS := $(ECO_LANE)/views
$(ECO_LANE_VIEWS)/ec_lane_%.lib: $(ECO_LANE_SPEFS)
	@mkdir -p $(ECO_LANE_VIEWS)
	$(call eco_run,lane_views_$*,CORNER=$* LANE_DB=$(ECO_LANE)/8_final.odb LANE_SPEF=$(ECO_LANE)/8_final_$(spef_corner_$*).spef \
		VIEWS_DIR=$(ECO_LANE_VIEWS) $(OPENROAD) scripts/lane_views.tcl)
	$(call eco_run,lane_early_view_$*,CORNER=$* LANE_DB=$(ECO_LANE)/8_final.odb LANE_SPEF=$(ECO_LANE)/8_final_$(spef_corner_$*).spef \
		VIEWS_DIR=$(ECO_LANE_VIEWS) $(OPENROAD) scripts/lane_early_view.tcl)

$(ECO_LANE_VIEWS)/ec_lane.lef: $(ECO_LANE_VIEWS)/ec_lane_SS.lib

$(ECO_LANE_VIEWS)/ec_lane.v $(ECO_LANE_VIEWS)/ec_lane.sdc $(ECO_LANE_VIEWS)/ec_lane.gds: $(ECO_LANE_VIEWS)/ec_lane.%: $(ECO_LANE)/8_final.% $(ECO_LANE_SPEFS)
	@mkdir -p $(ECO_LANE_VIEWS)
	cp $< $@

$(ECO_LANE_VIEWS)/ec_lane_%.spef: $(ECO_LANE)/8_final_%.spef
	@mkdir -p $(ECO_LANE_VIEWS)
	cp $< $@

ECO_LANE_VIEW_SET := $(addprefix $(ECO_LANE_VIEWS)/,ec_lane.v ec_lane.sdc ec_lane.gds ec_lane.lef \
	ec_lane_SS.lib ec_lane_TT.lib ec_lane_FF.lib ec_lane_slow.spef ec_lane_typical.spef ec_lane_fast.spef)

.PHONY: eco-lane
.SECONDARY: $(ECO_LANE_SPEFS)
eco-lane: $(ECO_LANE)/8_final.gds $(ECO_LANE_SPEFS) $(ECO_LANE_VIEW_SET)

# Top synthesis with release 1.0's script and lane model, since the lane's
# pins and their use do not change
$(ECO_TOP)/1_synth.v: $(ECO_SRC)/applied $(LANE)/views/ec_lane_SS.lib $(call eco_stamp,top_synth,flow/common/kit.tcl flow/top/synth.tcl)
	@mkdir -p $(ECO_TOP)
	$(call eco_run,top_synth,TOP_BUILD=$(ECO_TOP) TOP_RTL="$(ECO_TOP_RTL)" LANE_VIEWS=$(LANE)/views $(YOSYS) -c flow/top/synth.tcl)

$(ECO)/ec_top_patch.json: $(ECO_TOP)/1_synth.v $(TOP)/1_synth.v $(call eco_stamp,top_cones,scripts/eco_changed.tcl scripts/eco_cones.py)
	$(call eco_run,top_changed,TOP=ec_top OLD_RTL="$(TOP_RTL)" NEW_RTL="$(ECO_TOP_RTL)" BLACKBOX_LIB=$(LANE)/views/ec_lane_SS.lib \
		UNPROVEN=$(ECO)/ec_top_changed.txt RTL_JSON=$(ECO)/ec_top_rtl.json $(YOSYS) -c scripts/eco_changed.tcl)
	$(call eco_run,top_cones,python3 scripts/eco_cones.py --old $(TOP)/1_synth.v --new $(ECO_TOP)/1_synth.v \
		--liberty $(ECO_LIBS) $(LANE)/views/ec_lane_SS.lib --unproven $(ECO)/ec_top_changed.txt \
		--rtl-json $(ECO)/ec_top_rtl.json --top ec_top --cut-equal --patterns 16384 --out $@)

# Top layout: the patch on release 1.0's final top, then the top's own
# final with the ECO lane's views. The changed nets keep the clock rule's
# spacing on M4 and above (flow/eco/patch.tcl), since without it the
# coupling to the clk_sym tap trunks cost flat shift hold at FF 1.6 ps.
# Every other net keeps its wire (ECO_FIXED_WIRES, flow/eco/wire_type.tcl),
# and the new cells move to free stretches within 3 um where other nets'
# M2 and M3 wires leave their pins room (ECO_ACCESS_RADIUS,
# flow/eco/access_place.tcl), so the router moves no neighbour. The
# top's route takes about 1.5 hours at 8 threads.
$(ECO_TOP)/7_patch.odb: $(ECO)/ec_top_patch.json $(TOP)/8_final.odb $(call eco_stamp,top_patch,$(SESSION) flow/eco/top_routing.tcl flow/eco/patch.tcl flow/eco/wire_type.tcl flow/eco/access_place.tcl)
	$(call eco_run,top_patch,DESIGN=ec_top ECO_WORK=$(ECO_TOP) START_DB=$(TOP)/8_final.odb ROUTING_TCL=flow/eco/top_routing.tcl \
		PATCH_JSON=$< OUT_DB=$@ ECO_SDC=constraints/ec_top.func.sdc ECO_SETUP_MARGIN=40 LANE_VIEWS=$(LANE)/views \
		ECO_CLOCK_SPACING=1 ECO_FIXED_WIRES=1 ECO_ACCESS_RADIUS=3 FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) flow/eco/patch.tcl)

# The router does not check M3 corner spacing between a new wire and a
# fixed one, and the route leaves one such pair, which a neighbour's M4
# jog one track up clears (flow/eco/wire_jog.tcl; the router's checker on
# the area before the move, and in a session of its own after it)
$(ECO_TOP)/7_eco.odb: $(ECO_TOP)/7_patch.odb $(call eco_stamp,top_jog,$(SESSION) flow/eco/top_routing.tcl flow/eco/wire_type.tcl flow/eco/wire_jog.tcl)
	cp $< $(ECO_TOP)/7_jog.odb
	$(call eco_run,top_jog,ECO_DB=$(ECO_TOP)/7_jog.odb ECO_REPORTS=$(ECO_TOP)/reports ROUTING_TCL=flow/eco/top_routing.tcl \
		LANE_VIEWS=$(LANE)/views FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) flow/eco/wire_jog.tcl)
	$(call eco_run,top_jog_check,ECO_DB=$(ECO_TOP)/7_jog.odb ECO_REPORTS=$(ECO_TOP)/reports ROUTING_TCL=flow/eco/top_routing.tcl \
		LANE_VIEWS=$(LANE)/views FLOW_THREADS=$(ECO_THREADS) ECO_JOG_CHECK=1 $(OPENROAD) flow/eco/wire_jog.tcl)
	mv $(ECO_TOP)/7_jog.odb $@

$(ECO_TOP)/8_final.odb: $(ECO_TOP)/7_eco.odb $(ECO_LANE_VIEW_SET) $(call eco_stamp,top_swap,flow/eco/swap.tcl)
	$(call eco_run,top_swap,ECO_DB=$(ECO_TOP)/7_eco.odb $(OPENROAD) flow/eco/swap.tcl)
	$(call eco_run,top_final,TOP_BUILD=$(ECO_TOP) LANE_VIEWS=$(ECO_LANE_VIEWS) $(OPENROAD) flow/top/final.tcl)
	$(call eco_run,top_final_fast,TOP_BUILD=$(ECO_TOP) LANE_VIEWS=$(ECO_LANE_VIEWS) $(OPENROAD) flow/top/final_hold.tcl)

$(ECO_TOP)/8_final.def $(ECO_TOP)/8_final.v $(ECO_TOP)/8_final.spef $(ECO_TOP)/8_final.sdc: $(ECO_TOP)/8_final.odb

$(ECO_TOP)/8_final.gds: $(ECO_TOP)/8_final.def $(ECO_LANE)/8_final.gds
	$(call eco_run,top_gds,TECH_LEFS="$(subst $(LANE_VIEWS),$(ECO_LANE_VIEWS),$(TOP_LEFS))" \
		GDS_INPUTS="$(subst $(LANE_GDS),$(ECO_LANE)/8_final.gds,$(TOP_GDS_INPUTS))" \
		klayout -zz -rd def_file=$(ECO_TOP)/8_final.def -rd out=$@ -r flow/top/stream.py)

# Top views of release 1.1, written as release 1.0.1 writes them
ECO_TOP_VIEWS := $(ECO_TOP)/views
$(ECO_TOP_VIEWS)/ec_top_%.lib: $(ECO_TOP)/8_final.odb $(ECO_LANE_VIEW_SET)
	@mkdir -p $(ECO_TOP_VIEWS)
	$(call eco_run,top_views_$*,CORNER=$* FLOW_THREADS=2 LANE_VIEWS=$(ECO_LANE_VIEWS) TOP_DB=$(ECO_TOP)/8_final.odb \
		VIEWS_DIR=$(ECO_TOP_VIEWS) $(OPENROAD) scripts/top_views.tcl)

$(ECO_TOP_VIEWS)/ec_top.v $(ECO_TOP_VIEWS)/ec_top.gds $(ECO_TOP_VIEWS)/ec_top.sdc: $(ECO_TOP_VIEWS)/ec_top.%: $(ECO_TOP)/8_final.%
	@mkdir -p $(ECO_TOP_VIEWS)
	cp $< $@

ECO_TOP_VIEW_SET := $(addprefix $(ECO_TOP_VIEWS)/,ec_top.v ec_top.gds ec_top.sdc ec_top_SS.lib ec_top_TT.lib ec_top_FF.lib)

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/8_final.gds $(ECO_TOP_VIEW_SET)
eco: eco-lane eco-top

# Sign-off of release 1.1
# Release 1.0's make and sign-off come first. The ECO's two levels then
# run their own configurations, the lane before the top, whose 'levels'
# check reads the lane's report.
eco-signoff-lane: eco-lane
	$(SIGNOFF) run signoff/ec_lane-round.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_RECORD) --out build/signoff/ec_lane-round

eco-signoff-top: eco-signoff-lane eco-top
	$(SIGNOFF) run signoff/ec_top-round.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) --out build/signoff/ec_top-round

# The ECO's own checks: the directed rounding test, the changed paths
# before and after at SS and FF, and flat timing with the ECO's netlists
ECO_CHECKS := $(ECO)/checks
# Default wire widths of the kit's layers in DEF units, for the spacing
# of the changed nets to the clock nets with a non-default rule
ECO_WIDTHS := M1=18,M2=18,M3=18,M4=24,M5=24,M6=32,M7=32,M8=40,M9=40
eco_paths = DESIGN=$(1) CORNER=$(2) DESIGN_DB=$(3) DESIGN_SPEF=$(4) PATCH_JSON=$(ECO)/$(1)_patch.json \
	FLOW_THREADS=4 $(5) $(OPENROAD) scripts/eco_paths.tcl

eco-checks: eco-lane eco-top
	@mkdir -p $(ECO_CHECKS)
	bash tests/cases/round_half_up/run.sh $(ECO_SRC)/rtl
	FIRST_SYNC_PULSE_DIR=$(ECO_CHECKS)/first_sync_pulse bash tests/cases/first_sync_pulse/run.sh $(ECO_SRC)/rtl
	RESET_ENTRY_DIR=$(ECO_CHECKS)/reset_entry bash tests/cases/reset_entry/run.sh $(ECO_SRC)/rtl
	bash tests/cases/eco_wire_type/run.sh $(TOP)/8_final.odb
	RTL_ROOT=$(ECO_SRC)/rtl EARLY_PULSES=1 SHORT_RESETS=1 DIVIDER_PHASE_DIR=$(ECO_CHECKS)/divider_phase bash tests/divider_phase/run.sh
	$(MAKE) divider-netlist DIVIDER_TOP_NETLIST=$(ECO_TOP)/8_final.v DIVIDER_LANE_NETLIST=$(ECO_LANE)/8_final.v \
		DIVIDER_NETLIST_DIR=$(ECO_CHECKS)/divider_netlist DIVIDER_NETLIST_ARGS="+early_pulses +short_resets"
	@for corner in slow fast; do \
		echo "ec_lane at $$corner, release 1.0 then 1.1"; \
		$(call eco_paths,ec_lane,$$corner,$(LANE)/8_final.odb,$(LANE)/8_final_$$corner.spef) | grep -E '^(group|u_|check)' || exit 1; \
		$(call eco_paths,ec_lane,$$corner,$(ECO_LANE)/8_final.odb,$(ECO_LANE)/8_final_$$corner.spef) | grep -E '^(u_|check)' || exit 1; \
		echo "ec_top at $$corner, release 1.0 then 1.1"; \
		$(call eco_paths,ec_top,$$corner,$(TOP)/8_final.odb,$(TOP)/8_final.spef,LANE_VIEWS=$(LANE)/views) | grep -E '^(group|u_|check)' || exit 1; \
		$(call eco_paths,ec_top,$$corner,$(ECO_TOP)/8_final.odb,$(ECO_TOP)/8_final.spef,LANE_VIEWS=$(ECO_LANE_VIEWS)) | grep -E '^(u_|check)' || exit 1; \
	done 2>&1 | tee $(ECO_CHECKS)/changed_paths.txt
	python3 scripts/eco_ndr_spacing.py --def $(ECO_LANE)/8_final.def --changed $(ECO_LANE)/reports/eco_nets.txt \
		--widths $(ECO_WIDTHS) > $(ECO_CHECKS)/ndr_spacing_lane.txt
	tail -n 1 $(ECO_CHECKS)/ndr_spacing_lane.txt
	python3 scripts/eco_ndr_spacing.py --def $(ECO_TOP)/8_final.def --changed $(ECO_TOP)/reports/eco_nets.txt \
		--widths $(ECO_WIDTHS) > $(ECO_CHECKS)/ndr_spacing_top.txt
	tail -n 1 $(ECO_CHECKS)/ndr_spacing_top.txt
	python3 scripts/eco_rerouted.py --start $(LANE)/8_final.def --final $(ECO_LANE)/8_final.def \
		--changed $(ECO_LANE)/reports/eco_nets.txt --out $(ECO_CHECKS)/rerouted_lane.txt
	python3 scripts/eco_rerouted.py --start $(TOP)/8_final.def --final $(ECO_TOP)/8_final.def \
		--changed $(ECO_TOP)/reports/eco_nets.txt --out $(ECO_CHECKS)/rerouted_top.txt
	$(MAKE) flat-timing CHECKS=$(ECO_CHECKS) FLAT_TOP_NETLIST=$(ECO_TOP)/8_final.v FLAT_TOP_SPEF=$(ECO_TOP)/8_final.spef \
		FLAT_LANE_NETLIST=$(ECO_LANE)/8_final.v FLAT_LANE_SPEF_SS=$(ECO_LANE)/8_final_slow.spef \
		FLAT_LANE_SPEF_TT=$(ECO_LANE)/8_final_typical.spef FLAT_LANE_SPEF_FF=$(ECO_LANE)/8_final_fast.spef FLAT_TABLE=

.PHONY: eco-signoff-lane eco-signoff-top eco-checks eco-signoff
eco-signoff: eco-signoff-top eco-checks

# Views check of release 1.1: the top's late and early models against
# flat timing of the ECO's netlists and parasitics, at each corner, by
# release 1.0.1's script
ECO_VIEWS_CHECK := $(ECO_CHECKS)/views
.PHONY: eco-views-check
eco-views-check: $(ECO_TOP_VIEW_SET) $(ECO_LANE_VIEW_SET)
	@mkdir -p $(ECO_VIEWS_CHECK)
	@status=0; for pair in SS:slow TT:typical FF:fast; do \
		corner=$${pair%:*}; spef=$${pair#*:}; \
		CORNER=$$corner FLOW_THREADS=$(VIEWS_THREADS) TOP_LIB=$(ECO_TOP_VIEWS)/ec_top_$$corner.lib \
		TOP_EARLY_LIB=$(ECO_TOP_VIEWS)/ec_top_$${corner}_early.lib \
		TOP_NETLIST=$(ECO_TOP_VIEWS)/ec_top.v TOP_SPEF=$(ECO_TOP_VIEWS)/ec_top_$$spef.spef \
		LANE_NETLIST=$(ECO_LANE_VIEWS)/ec_lane.v LANE_SPEF=$(ECO_LANE_VIEWS)/ec_lane_$$spef.spef \
		sta -no_init -exit scripts/top_liberty_check.tcl > $(ECO_VIEWS_CHECK)/top_liberty_$$corner.log 2>&1 \
			|| { status=1; echo "see $(ECO_VIEWS_CHECK)/top_liberty_$$corner.log"; }; \
		grep -h '^check:' $(ECO_VIEWS_CHECK)/top_liberty_$$corner.log; \
	done; exit $$status

# The lane's models of release 1.1 against flat timing at the lane pins,
# by release 1.0.1's check and tolerances
.PHONY: eco-lane-model-check
eco-lane-model-check: $(ECO_TOP)/8_final.v $(ECO_TOP)/8_final.spef $(ECO_LANE_VIEW_SET)
	$(MAKE) lane-model-check LANE_MODEL=$(ECO_CHECKS)/lane_model \
		LANE_MODEL_TOP_NETLIST=$(ECO_TOP)/8_final.v LANE_MODEL_TOP_SPEF=$(ECO_TOP)/8_final.spef \
		LANE_MODEL_LANE_NETLIST=$(ECO_LANE)/8_final.v LANE_MODEL_LANE_SPEF_SS=$(ECO_LANE)/8_final_slow.spef \
		LANE_MODEL_LANE_SPEF_FF=$(ECO_LANE)/8_final_fast.spef LANE_MODEL_LIB_SS=$(ECO_LANE_VIEWS)/ec_lane_SS.lib \
		LANE_MODEL_LIB_FF=$(ECO_LANE_VIEWS)/ec_lane_FF.lib

# Clock figures of release 1.1: release 1.0.1's clock report on the
# ECO's finals at SS, TT and FF, lane then top, and the clock wire by layer
.PHONY: eco-clock
eco-clock: $(ECO_LANE)/8_final.odb $(ECO_LANE_SPEFS) $(ECO_TOP)/8_final.odb $(ECO_TOP)/8_final.spef $(ECO_LANE_VIEW_SET)
	$(MAKE) clock-corners clock-layers CHECKS=$(ECO_CHECKS) CHECK_LANE_DB=$(ECO_LANE)/8_final.odb \
		CHECK_TOP_DB=$(ECO_TOP)/8_final.odb CLOCK_LANE=$(ECO_LANE) CLOCK_TOP=$(ECO_TOP) LANE_VIEWS=$(ECO_LANE_VIEWS)

# Scan shift through every chain of release 1.1's finals, by release
# 1.0's test; the ECO keeps every chain's order
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_LANE)/8_final.odb $(ECO_TOP)/8_final.odb
	SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan_shift LANE_DB=$(ECO_LANE)/8_final.odb tests/scan_shift/run.sh lane
	SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan_shift LANE_DB=$(ECO_LANE)/8_final.odb TOP_DB=$(ECO_TOP)/8_final.odb \
		tests/scan_shift/run.sh top

# Page of slacks of release 1.1 (doc/slack_table.rst): flat timing of the
# ECO's netlists and parasitics, with the lane's ECO sign-off report and
# the ECO's divider phase log
ECO_DIVIDER_LOG := $(ECO_CHECKS)/divider_phase/run.log
.PHONY: eco-slack-table
eco-slack-table: $(ECO_TOP)/8_final.v $(ECO_TOP)/8_final.spef $(ECO_LANE)/8_final.v $(ECO_LANE_SPEFS)
	$(MAKE) flat-timing CHECKS=$(ECO_CHECKS) FLAT_TOP_NETLIST=$(ECO_TOP)/8_final.v FLAT_TOP_SPEF=$(ECO_TOP)/8_final.spef \
		FLAT_LANE_NETLIST=$(ECO_LANE)/8_final.v FLAT_LANE_SPEF_SS=$(ECO_LANE)/8_final_slow.spef \
		FLAT_LANE_SPEF_TT=$(ECO_LANE)/8_final_typical.spef FLAT_LANE_SPEF_FF=$(ECO_LANE)/8_final_fast.spef \
		FLAT_TABLE=doc/slack_table.rst FLAT_LANE_REPORT=build/signoff/ec_lane-round/report.json \
		FLAT_DIVIDER_LOG=$(ECO_DIVIDER_LOG)

# Whole-die DRC of release 1.1 by release 1.0's check (flow/drc.mk): the
# sign-off's DRC draws a fifth of the top's windows, and the top's route
# kept every other wire fixed, where the router does not check every
# rule. About an hour at eight jobs; not in CI.
.PHONY: eco-drc-whole
eco-drc-whole: $(ECO_TOP)/8_final.gds $(ECO_LANE)/8_final.gds
	$(MAKE) drc-whole DRC_TOP_GDS=$(ECO_TOP)/8_final.gds DRC_LANE_GDS=$(ECO_LANE)/8_final.gds \
		DRC_WHOLE=$(ECO_CHECKS)/drc_whole DRC_LANE_PART_DIR=$(ECO_CHECKS)/drc_whole_lane DRC_AFTER=

# Picture of the top's jog (flow/eco/wire_jog.tcl): the route, and the
# routed database after the move, in one small PNG under runs/
ECO_JOG_BOX := 107.95 423.45 109.4 424.05
.PHONY: eco-jog-picture
eco-jog-picture: $(ECO_TOP)/7_eco.odb
	@mkdir -p $(ECO_CHECKS)
	LAYOUT_DB=$(ECO_TOP)/7_patch.odb BOX="$(ECO_JOG_BOX)" SHAPES=$(ECO_CHECKS)/jog_route.txt $(OPENROAD) scripts/eco_wire_dump.tcl
	LAYOUT_DB=$(ECO_TOP)/7_eco.odb BOX="$(ECO_JOG_BOX)" SHAPES=$(ECO_CHECKS)/jog_moved.txt $(OPENROAD) scripts/eco_wire_dump.tcl
	BEFORE=$(ECO_CHECKS)/jog_route.txt AFTER=$(ECO_CHECKS)/jog_moved.txt BOX="$(ECO_JOG_BOX)" \
		PICTURE=runs/eco_top_jog.png $(PICTURE_PYTHON) scripts/eco_jog_png.py

# Reset entry bounds of release 1.1: every state of the reset and sync
# path (the RTL's own modules) and every sync_pulse pattern that the
# interface allows, in Verilator; figures and derivation in
# runs/reset_bounds.rst. About 21 minutes in 8 processes; not in CI.
.PHONY: eco-reset-bounds
eco-reset-bounds: $(ECO_SRC)/applied
	RESET_BOUNDS_DIR=$(ECO_CHECKS)/reset_bounds bash scripts/reset_bounds/run.sh $(ECO_SRC)/rtl
