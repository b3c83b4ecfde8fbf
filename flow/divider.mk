# Divider phases in the final netlists of both levels

DIVIDER_TOP_NETLIST ?= $(TOP)/8_final.v
DIVIDER_LANE_NETLIST ?= $(LANE)/8_final.v
DIVIDER_NETLIST_DIR ?= build/checks/divider_netlist
DIVIDER_NETLIST_ARGS ?=

.PHONY: divider-netlist

# The netlists are not prerequisites, so this target never starts the flow.
# A missing netlist fails the run.
divider-netlist:
	TOP_NETLIST=$(DIVIDER_TOP_NETLIST) LANE_NETLIST=$(DIVIDER_LANE_NETLIST) \
		DIVIDER_NETLIST_DIR=$(DIVIDER_NETLIST_DIR) tests/divider_phase/run_netlist.sh $(DIVIDER_NETLIST_ARGS)
