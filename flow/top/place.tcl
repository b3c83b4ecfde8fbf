source flow/top/session.tcl
source flow/top/scan.tcl

read_db $build/3_pdn.odb

# Scan flops
set swapped [scan_swap_flops scan_en]
puts "place: $swapped flops swapped for scan flops"

source constraints/ec_top.func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# The resizer leaves nets under case analysis alone. scan_en reaches every
# flop and test_mode every lane, so both are released for buffering and
# repair, and test_mode is held again for timing.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Global placement
# The top's own logic fills only a few percent of the free core, so a
# moderate density keeps each stage's cells close to its pins and lanes.
global_placement -timing_driven -density 0.6

# Scan chains
# The top's chains are 32 to 35. Lane chains pass through the lanes' own
# pins, which the netlist already joins to the other scan ports.
scan_stitch 32 4 10.8 $build/reports/scan_chains.txt $build/4_scan_order.txt

# Port buffers
buffer_ports -inputs -outputs

# Electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_place.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Slack per capturing clock, setup at SS and hold at FF
set report [open $build/reports/place_timing.txt w]
puts $report [format "%-10s %10s %10s %10s" clock "wns (ps)" "tns (ps)" "hold (ps)"]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -corner slow]
    set wns [get_property $worst slack]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set hold_path [find_timing_paths -path_group $name -path_delay min -corner fast]
    set hold [get_property $hold_path slack]
    puts $report [format "%-10s %10.1f %10.1f %10.1f" $name $wns $tns $hold]
    puts [format "place: %s wns %.1f ps, tns %.1f ps" $name $wns $tns]
}
set cell_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report ""
puts $report [format "own cells %d (taps left out), area %.1f um2" $cell_count $cell_area]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end \
    > $build/reports/place_setup.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} \
    >> $build/reports/place_setup.txt
