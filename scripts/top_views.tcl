# Top parasitics, timing model and abstract at one corner

set view_corner $::env(CORNER)
set spef_corner [dict get {SS slow TT typical FF fast} $view_corner]
set session_corners $spef_corner
source flow/common/session.tcl

# Lane views of the same corner
set lane_views $::env(LANE_VIEWS)
read_lef $lane_views/ec_lane.lef
read_liberty -corner $spef_corner $lane_views/ec_lane_$view_corner.lib
read_db $::env(TOP_DB)

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same values. Each corner still gets its own, as the lane's do.
set views $::env(VIEWS_DIR)
set spef $views/ec_top_$spef_corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Model constraints
# As for the lane, clk_mac alone and no driving cell. write_timing_model
# drops the arcs of generated clocks, so clk_sym is left undefined and its
# registers are timed against the clk_mac pin through the divider's gate.
# A driving cell on clk_mac would add its delay to every arc. The test
# controls stay free so that the scan ports keep their arcs.
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set model $views/ec_top_$view_corner.lib
write_timing_model -library_name ec_top_$view_corner -cell_name ec_top $model

# Supply ports
# write_timing_model lists them as signal inputs, and the chip joins them
# through its grid.
set file [open $model]
set text [read $file]
close $file
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text
set file [open $model w]
puts -nonewline $file $text
close $file

# Abstract
# Each layer that the top uses is one obstruction over the whole block.
# M8 and M9 are nearly full with the mesh, and chip wires in the gaps on
# M6 and M7 would couple to the top's own routes, which its parasitics
# and models leave out.
if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ec_top.lef
}
puts "views: ec_top $view_corner model, $spef_corner parasitics[expr {$view_corner eq "SS" ? ", abstract" : ""}]"
