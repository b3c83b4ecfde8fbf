set session_corners slow
source flow/common/session.tcl
source flow/common/reports.tcl

set design ec_lane
set build build/$design
set reports $build/reports
read_db $build/4_place.odb
set block [ord::get_db_block]

read_checked_sdc constraints/$design.func.sdc
set_kit_rc
set_kit_dont_use
source flow/lane/routing.tcl
unset_case_analysis [get_ports scan_en]

# SRAM read clocks
# The tree builder gives macro clock pins a short tree of their own, which
# would clock the SRAMs well ahead of the registers that feed them and
# turn their 50 ps hold into hundreds of buffers. The read clocks are taken
# off and hung on the register tree once it is built. The write clocks are
# the only sinks of clk_upd and keep their own tree.
set read_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set iterm [$inst findITerm rclk]
    lappend read_clocks $iterm
    $iterm disconnect
}

# Tree
# The divider's clock gates are macro sinks of clk_mac, so they hang from
# the root and their trees start level with the register tree.
set clock_buffers [lmap size {4f 6f 8 12f} {string cat BUFx$size _ASAP7_75t_ $kit_main_flavor}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# Each read clock joins the leaf buffer of clk_mac nearest its pin
set leaves [lmap inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_mac_regs [$inst getName]]} continue
    set inst
}]
foreach iterm $read_clocks {
    set pin_box [$iterm getBBox]
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0 +
            abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "cts: %s/rclk on %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] \
        [expr {$nearest_distance / [$block getDbUnitsPerMicron]}]]
}

detailed_placement

# Port budgets follow the tree, so the SDC is read again
set clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at the slow corner, hold at the fast corner follows in its own session
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

write_db $build/5_cts.odb
