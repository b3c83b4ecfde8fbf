# Lane timing models against flat timing at the lane pins

LANE_MODEL := build/checks/lane_model
LANE_MODEL_STA ?= sta -no_init -exit
LANE_MODEL_THREADS ?= 4
LANE_MODEL_TOP_NETLIST ?= $(TOP)/8_final.v
LANE_MODEL_TOP_SPEF ?= $(TOP)/8_final.spef
LANE_MODEL_LANE_NETLIST ?= $(LANE)/8_final.v
LANE_MODEL_LANE_SPEF_SS ?= $(LANE)/8_final_slow.spef
LANE_MODEL_LANE_SPEF_FF ?= $(LANE)/8_final_fast.spef
LANE_MODEL_LIB_SS ?= $(LANE)/views/ec_lane_SS.lib
LANE_MODEL_LIB_FF ?= $(LANE)/views/ec_lane_FF.lib

# Tolerances (ps) on model slack above flat slack
# The lane views leave the 5% OCV derate off the lane's own part of each
# path and keep only the late clock-to-output, so hold reads optimistic by
# a few percent of that part. At FF the bound is the 10 ps hold
# uncertainty, and SS, where the lane's cells take about twice as long,
# gets twice that. The top-to-lane setup paths are timed with clk_mac's
# 28 ps uncertainty at the lane's clk_mac pin, while the lane captures them
# on clk_sym with 112 ps. That makes 84 ps of optimism by construction,
# and 5% of the lane's part of its longest input path (about 650 ps at SS)
# adds 33 ps. The setup bound of 130 ps leaves 13 ps over that sum.
LANE_MODEL_TOLERANCE_SETUP_SS ?= 130
LANE_MODEL_TOLERANCE_SETUP_FF ?= 130
LANE_MODEL_TOLERANCE_HOLD_SS ?= 20
LANE_MODEL_TOLERANCE_HOLD_FF ?= 10

# One sta session per analysis, mode and corner, two side by side. The
# flat sessions read the references that the model sessions write, so the
# model sessions go first.
lane_model_session = ANALYSIS=$(1) MODE=$(2) CORNER=$(3) THREADS=$(LANE_MODEL_THREADS) SLACK_DIR=$(LANE_MODEL) \
	TOP_NETLIST=$(LANE_MODEL_TOP_NETLIST) TOP_SPEF=$(LANE_MODEL_TOP_SPEF) LANE_LIB=$(LANE_MODEL_LIB_$(3)) \
	LANE_NETLIST=$(LANE_MODEL_LANE_NETLIST) LANE_SPEF=$(LANE_MODEL_LANE_SPEF_$(3)) \
	$(LANE_MODEL_STA) scripts/lane_model_check.tcl > $(LANE_MODEL)/logs/$(1)_$(2)_$(3).log 2>&1

lane_model_pair = $(call lane_model_session,$(1),$(2),SS) & slow=$$!; \
	$(call lane_model_session,$(1),$(2),FF) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1;

LANE_MODEL_LOGS := $(foreach analysis,model flat,$(foreach mode,func shift,$(foreach corner,SS FF,\
	$(LANE_MODEL)/logs/$(analysis)_$(mode)_$(corner).log)))

.PHONY: lane-model-check
lane-model-check:
	@mkdir -p $(LANE_MODEL)/logs
	@rm -f $(LANE_MODEL)/*.csv $(LANE_MODEL)/*.references $(LANE_MODEL)/logs/*.log
	@status=0; start=$$(date +%s); \
	$(call lane_model_pair,model,func) \
	$(call lane_model_pair,model,shift) \
	$(call lane_model_pair,flat,func) \
	$(call lane_model_pair,flat,shift) \
	grep -h -E '^(note|check)' $(LANE_MODEL_LOGS); \
	ANALYSIS=compare SLACK_DIR=$(LANE_MODEL) \
		$(foreach check,SETUP HOLD,$(foreach corner,SS FF,\
			TOLERANCE_$(check)_$(corner)=$(LANE_MODEL_TOLERANCE_$(check)_$(corner)))) \
		$(LANE_MODEL_STA) scripts/lane_model_check.tcl > $(LANE_MODEL)/logs/compare.log 2>&1 || status=1; \
	grep -v -E '^(OpenSTA|License|This is free|under certain|This program)' $(LANE_MODEL)/logs/compare.log; \
	echo "lane model check: $$(( $$(date +%s) - start )) s, slacks per pin in $(LANE_MODEL)/*.csv"; \
	exit $$status
