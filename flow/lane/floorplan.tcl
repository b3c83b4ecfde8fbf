source flow/common/session.tcl
source flow/lane/scan.tcl

set design ec_lane
set build build/$design
file mkdir $build/reports

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops are swapped in before sizing, so the utilization counts them
set swapped [scan_swap_flops scan_en]

# Core size
# The lane is one of eight tiles in four rows of two, and the block's
# outline is about 1:2.5 west-east to north-south, so a lane keeps the
# 82 x 100 um shape of the plan whatever its area.
set cell_area 0.0
set macro_area 0.0
set sram_master fakeregfile_64x64
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.48
set aspect [expr {100.0 / 82.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $kit_site_width) * $kit_site_width}]
set core_height [expr {ceil($core_area / $core_width / $kit_row_height) * $kit_row_height}]

# A margin of 1.08 um (20 sites, 4 rows) keeps the rails off the die edge
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.txt w]
puts $report [format "scan flops        %8d" $swapped]
puts $report [format "cell area         %8.1f um2" $cell_area]
puts $report [format "macro area        %8.1f um2" $macro_area]
puts $report [format "utilization       %8.1f %%" [expr {100.0 * $utilization}]]
puts $report [format "core              %8.3f x %.3f um" $core_width $core_height]
puts $report [format "die               %8.3f x %.3f um" $die_width $die_height]
close $report

# SRAMs
# Two stand against the west edge and two against the east edge, with
# their pins facing the logic between them. A macro's origin must lie on a
# row and on an M4 track (0.048 um), which first happens 12 rows up.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set sram_width 8.36
set sram_height 28.0
set sram_bottom [expr {$core_bottom + 12 * $kit_row_height}]

# 28.08 um is the nearest step above the SRAM height that is on both grids
set sram_step 28.08
set east_left [expr {$core_left + floor(($core_width - $sram_width) / $kit_site_width) * $kit_site_width}]

set srams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {[llength $srams] != 4} {
    error "expected four $sram_master instances, found [llength $srams]"
}
foreach name $srams x [list $core_left $core_left $east_left $east_left] \
        level {0 1 0 1} orientation {MY MY R0 R0} {
    place_macro -macro_name $name -orientation $orientation \
        -location [list $x [expr {$sram_bottom + $level * $sram_step}]]
}
set sram_top [expr {$sram_bottom + $sram_step + $sram_height}]

# Pins
# West and east pins stand above the SRAM stacks, because M4 is the highest
# horizontal layer and no net can cross an SRAM to reach its edge.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set west_pins [port_names {word_valid rx_sample* tx_symbol*}]
set east_pins [port_names {out_valid out_sample*}]
set pin_low [expr {round($sram_top + 2.0)}]
set pin_high [expr {round($die_height - 2.0)}]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_low-$pin_high
set_io_pin_constraint -pin_names $east_pins -region right:$pin_low-$pin_high

# Clock at the middle of the north edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk_mac \
    -region top:[expr {round($middle - 1)}]-[expr {round($middle + 1)}]

# Each chain's ports at the ends of its quarter of the north edge
set quarter [expr {$core_width / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
    set start [expr {$core_left + $chain * $quarter}]
    set_io_pin_constraint -pin_names "scan_in\[$chain\]" \
        -region top:[expr {round($start + 1)}]-[expr {round($start + 3)}]
    set_io_pin_constraint -pin_names "scan_out\[$chain\]" \
        -region top:[expr {round($start + $quarter - 3)}]-[expr {round($start + $quarter - 1)}]
}

set north_pins [port_names {rst_n sync_pulse test_mode scan_en cfg_* sts_* save_* load_*}]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2.0

# Taps and SRAM halos
# Rows stop 2.16 um short of an SRAM in x, which leaves the pin side to its
# nets, and two rows short in y. Each row piece ends in a tap on both sides.
tapcell -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -distance 25 \
    -halo_width_x 2.16 -halo_width_y 0.54

write_db $build/2_floorplan.odb
