# Hand-off constraints of either level in one mode, on its final layout

set session_corners slow
source flow/common/session.tcl

set design $::env(DESIGN)
if {$design eq "ec_top"} {
    read_lef $::env(LANE_VIEWS)/ec_lane.lef
    read_liberty -corner slow $::env(LANE_VIEWS)/ec_lane_SS.lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(DESIGN_SPEF)

# The port budgets take their reference registers from the extracted tree.
# write_sdc gives them against those registers' clock pins, so the file
# stands alone, without /opt/signoff/sdc.tcl.
set ::clock_tree_built 1
read_checked_sdc constraints/$design.$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_FILE)
puts "views: $design $::env(MODE) constraints"
