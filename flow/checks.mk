# The project's own checks of the targets that sign-off does not measure

CHECKS := build/checks
STA := sta -no_init -exit

# Each check takes the latest database of its level
latest_db = $(firstword $(wildcard $(1)/8_final.odb $(1)/7_route.odb $(1)/6_grt.odb $(1)/5_cts.odb) $(1)/4_place.odb)
CHECK_LANE_DB ?= $(call latest_db,$(LANE))
CHECK_TOP_DB ?= $(call latest_db,$(TOP))

# Run one check into its log, keeping its exit status
define check_run
	@mkdir -p $(CHECKS)/logs
	$(2) 2>&1 | tee $(CHECKS)/logs/$(1).log | { grep -v -E '^(OpenROAD|Features|This program|Components)' || true; }
endef

.PHONY: checks slvt-lane slvt-top clock-lane clock-top clock-corners clock-layers flat-timing scan-shift-lane scan-shift-top top-check

# SLVT share
slvt-lane:
	$(call check_run,slvt_lane,CHECK_DESIGN=$(CHECK_LANE_DB) $(OPENROAD) scripts/slvt_share.tcl)

slvt-top:
	$(call check_run,slvt_top,CHECK_DESIGN=$(CHECK_TOP_DB) $(OPENROAD) scripts/slvt_share.tcl)

# Clock insertion and skew
# The top adds each lane's own latency from the lane's figures of the same
# corner, so the lane runs first. A final database is timed with its
# extracted parasitics. The targets are judged at SS, and clock-corners
# reports TT and FF against them. Each corner has a session of its own,
# since a generated clock's latency mixes the corners that are loaded.
final_spef = $(if $(filter %/8_final.odb,$(1)),$(if $(wildcard $(2)),CHECK_SPEF=$(2)))
# Folders of the final SPEFs that go with CHECK_LANE_DB and CHECK_TOP_DB
CLOCK_LANE ?= $(LANE)
CLOCK_TOP ?= $(TOP)

CLOCK_CORNERS := SS TT FF
CLOCK_THREADS := 4
clock_spef_SS := slow
clock_spef_TT := typical
clock_spef_FF := fast
clock_suffix = $(if $(filter SS,$(1)),,_$(1))

clock_lane_session = CORNER=$(1) CHECK_DB=$(CHECK_LANE_DB) CLOCK_FIGURES=$(CHECKS)/clock/ec_lane$(call clock_suffix,$(1)).txt \
	$(call final_spef,$(CHECK_LANE_DB),$(CLOCK_LANE)/8_final_$(clock_spef_$(1)).spef) \
	$(OPENROAD) -threads $(CLOCK_THREADS) scripts/clock_report.tcl
clock_top_session = CORNER=$(1) CHECK_DB=$(CHECK_TOP_DB) CLOCK_FIGURES=$(CHECKS)/clock/ec_top$(call clock_suffix,$(1)).txt \
	LANE_CLOCKS=$(CHECKS)/clock/ec_lane$(call clock_suffix,$(1)).txt $(call final_spef,$(CHECK_TOP_DB),$(CLOCK_TOP)/8_final.spef) \
	$(OPENROAD) -threads $(CLOCK_THREADS) scripts/clock_report.tcl

clock-lane:
	@mkdir -p $(CHECKS)/clock
	$(call check_run,clock_lane,$(call clock_lane_session,SS))

clock-top:
	@mkdir -p $(CHECKS)/clock
	$(call check_run,clock_top,$(call clock_top_session,SS))

# Every corner, lane then top
# Two corners run side by side at four threads each, then the third, to
# stay within eight threads. Old figures are removed first so that a
# failed lane run leaves the top nothing to read.
clock_chain = { $(call clock_lane_session,$(1)) > $(CHECKS)/logs/clock_lane$(call clock_suffix,$(1)).log 2>&1 && \
	$(call clock_top_session,$(1)) > $(CHECKS)/logs/clock_top$(call clock_suffix,$(1)).log 2>&1; }

clock-corners:
	@mkdir -p $(CHECKS)/clock $(CHECKS)/logs
	@rm -f $(foreach corner,$(CLOCK_CORNERS),$(foreach level,lane top,\
		$(CHECKS)/clock/ec_$(level)$(call clock_suffix,$(corner)).txt $(CHECKS)/logs/clock_$(level)$(call clock_suffix,$(corner)).log))
	@status=0; start=$$(date +%s); \
	$(call clock_chain,SS) & ss=$$!; \
	$(call clock_chain,TT) & tt=$$!; \
	wait $$ss || status=1; wait $$tt || status=1; \
	$(call clock_chain,FF) || status=1; \
	for corner in $(CLOCK_CORNERS); do \
		suffix=$$([ $$corner = SS ] || echo _$$corner); \
		for level in lane top; do \
			log=$(CHECKS)/logs/clock_$$level$$suffix.log; \
			echo "ec_$$level at $$corner"; \
			if [ -f $$log ]; then grep -E '^(check|report):' $$log || { echo "check: FAIL clock_report no figures in $$log"; status=1; }; \
			else echo "check: FAIL clock_report ec_$$level was not run at $$corner"; status=1; fi; \
		done; \
	done; \
	echo "clock-corners: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Clock wire per routing layer of the routed databases
clock-layers:
	$(call check_run,clock_layers_lane,CHECK_DB=$(CHECK_LANE_DB) $(OPENROAD) -threads 1 scripts/clock_layers.tcl)
	$(call check_run,clock_layers_top,CHECK_DB=$(CHECK_TOP_DB) $(OPENROAD) -threads 1 scripts/clock_layers.tcl)

# Flat timing
# Final netlists and SPEF when both levels have them, else netlists and
# estimated parasitics from the latest databases. The kit has one set of
# extraction rules, so the top's one SPEF serves every corner.
FLAT_TOP_NETLIST ?= $(TOP)/8_final.v
FLAT_TOP_SPEF ?= $(TOP)/8_final.spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_TT ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF)
FLAT_LANE_NETLIST ?= $(LANE)/8_final.v
FLAT_LANE_SPEF_SS ?= $(LANE)/8_final_slow.spef
FLAT_LANE_SPEF_TT ?= $(LANE)/8_final_typical.spef
FLAT_LANE_SPEF_FF ?= $(LANE)/8_final_fast.spef
FLAT_CORNERS := SS TT FF
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_LANE_SPEF_$(corner)))
ifneq ($(filter-out $(wildcard $(FLAT_INPUTS)),$(FLAT_INPUTS)),)
FLAT_TOP_NETLIST := $(CHECKS)/flat/ec_top.v
FLAT_LANE_NETLIST := $(CHECKS)/flat/ec_lane.v
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) := $(CHECKS)/flat/ec_top.spef))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_LANE_SPEF_$(corner) := $(CHECKS)/flat/ec_lane.spef))
FLAT_ESTIMATE := 1
else
FLAT_ESTIMATE := 0
endif

# The page of slacks is written only when FLAT_TABLE names it
FLAT_TABLE ?=
FLAT_LANE_REPORT ?= build/signoff/ec_lane/report.json
FLAT_DIVIDER_LOG ?= build/divider_phase/run.log

# One session per mode and corner, the two modes of a corner side by side
flat_session = MODE=$(1) CORNER=$(2) ESTIMATE=$(FLAT_ESTIMATE) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) \
	CSV=$(CHECKS)/flat/slack_$(1)_$(2).csv $(STA) scripts/flat_timing.tcl > $(CHECKS)/logs/flat_timing_$(1)_$(2).log 2>&1

flat-timing:
	@mkdir -p $(CHECKS)/flat $(CHECKS)/logs
	@rm -f $(CHECKS)/flat/slack_*.csv $(CHECKS)/flat/inputs.txt
ifeq ($(FLAT_ESTIMATE),1)
	$(call check_run,flat_views_lane,DATABASE=$(CHECK_LANE_DB) NETLIST=$(FLAT_LANE_NETLIST) \
		SPEF=$(FLAT_LANE_SPEF_SS) $(OPENROAD) scripts/estimate_views.tcl)
	$(call check_run,flat_views_top,DATABASE=$(CHECK_TOP_DB) NETLIST=$(FLAT_TOP_NETLIST) \
		SPEF=$(FLAT_TOP_SPEF_SS) LANE_LIB=$(LANE_VIEWS)/ec_lane_SS.lib $(OPENROAD) scripts/estimate_views.tcl)
endif
	@{ echo "estimate $(FLAT_ESTIMATE)"; sha256sum $(sort $(FLAT_INPUTS)) 2>&1; } > $(CHECKS)/flat/inputs.txt || true
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_session,func,$(corner)) & func=$$!; \
		$(call flat_session,shift,$(corner)) & shift=$$!; \
		wait $$func || status=1; wait $$shift || status=1;) \
	grep -h -E '^(note|check)' $(foreach corner,$(FLAT_CORNERS),$(foreach mode,func shift,\
		$(CHECKS)/logs/flat_timing_$(mode)_$(corner).log)); \
	echo "flat timing: slack per clock pair in $(CHECKS)/flat/slack_*.csv"; \
	$(if $(FLAT_TABLE),python3 scripts/slack_table.py --flat $(CHECKS)/flat --lane-report $(FLAT_LANE_REPORT) \
		--divider-log $(FLAT_DIVIDER_LOG) --out $(FLAT_TABLE) || status=1;) \
	exit $$status

# Scan shift through every chain
scan-shift-lane:
	LANE_DB=$(CHECK_LANE_DB) tests/scan_shift/run.sh lane

scan-shift-top:
	LANE_DB=$(CHECK_LANE_DB) TOP_DB=$(CHECK_TOP_DB) tests/scan_shift/run.sh top

# Floorplan of the placed top
top-check:
	$(call check_run,top_floorplan,TOP_DB=$(CHECK_TOP_DB) $(OPENROAD) scripts/check_top_floorplan.tcl)

checks: slvt-lane slvt-top clock-corners clock-layers flat-timing scan-shift-lane scan-shift-top lane-check top-check

# Layout pictures of the final databases
# Lane cells take their unit from a hierarchical read of the RTL.
PICTURES := build/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURES)
	LANE_UNITS=$(PICTURES)/lane_units.txt $(YOSYS) -q -c scripts/lane_units.tcl
	LAYOUT_DB=$(LANE)/8_final.odb BOXES=$(PICTURES)/lane_boxes.txt $(OPENROAD) -threads 1 scripts/layout_boxes.tcl
	LANE_UNITS=$(PICTURES)/lane_units.txt BOXES=$(PICTURES)/lane_boxes.txt PICTURE=runs/ec_lane_final.png \
		$(PICTURE_PYTHON) scripts/layout_png.py
	LAYOUT_DB=$(TOP)/8_final.odb BOXES=$(PICTURES)/top_boxes.txt $(OPENROAD) -threads 1 scripts/layout_boxes.tcl
	LANE_UNITS=$(PICTURES)/lane_units.txt LANE_BOXES=$(PICTURES)/lane_boxes.txt BOXES=$(PICTURES)/top_boxes.txt \
		PICTURE=runs/ec_top_final.png $(PICTURE_PYTHON) scripts/layout_png.py
