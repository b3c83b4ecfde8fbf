set session_corners slow
source flow/top/session.tcl
source flow/top/report.tcl

read_db $build/7_eco.odb

# Fill
# Decaps first, then fillers down to the half-site one, in each flavor,
# since the placer fills each row gap with the flavor of the cells beside
# it and hold repair brings in RVT buffers (without them: DPL-0050, no
# fillers found for RVTN).
set fill {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavor $kit_flavors {
        lappend fill ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill
check_placement -verbose
global_connect

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells [concat $fill [list $kit_tap_cell]] $build/8_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
read_spef $build/8_final.spef

# Timing on extracted parasitics
set ::clock_tree_built 1
source constraints/ec_top.func.sdc
write_sdc $build/8_final.sdc
report_stage_timing final
report_clock_tree final [lane_view_latency $lane_views/ec_lane_SS.lib]
clock_leaves_over 75.0 final
