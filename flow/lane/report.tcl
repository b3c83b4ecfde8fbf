set corner $::env(CORNER)
set session_corners $corner
source flow/common/session.tcl
source flow/common/reports.tcl

set design ec_lane
set build build/$design
set reports $build/reports
read_db $build/8_final.odb

# Parasitics
# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final_$corner.spef
read_spef $build/8_final_$corner.spef

# The port budgets take their reference registers from the extracted tree
set clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
    write_sdc $build/8_final.sdc
}

report_stage_timing final $corner $reports/final_timing_$corner.txt
report_stage_clocks final $corner $reports/final_clocks_$corner.txt
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 \
    -format full_clock_expanded > $reports/final_paths_$corner.txt
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical_$corner.txt
if {$corner eq "slow"} {
    report_stage_area final $reports/final_area.txt
}
