# ECO on the routed top: clock skew, design and hold repair at one corner a session
#
# Reads $build/7_eco_work.odb (a copy of 7_route.odb before the first corner),
# extracts it and reads the extraction back as SPEF, and times it in
# function with the lanes' views, scan enable free, the shift-mode port
# arrivals (flow/top/shift_ports.tcl) and the extra margin on paths across
# the lane boundary (flow/top/report.tcl). At the slow corner, early clock
# leaves are padded into the block's skew window, and slew and capacitance
# are repaired, before hold. Each hold endpoint under the
# margin then gets delay buffers of its own ahead of its pin, with the
# routed cells locked, and the nets whose pins changed lose their wires.
# flow/top/eco_route.tcl then routes the top again. With ECO_CHECK set the
# session only reports.

set corner $::env(CORNER)
set session_corners $corner
source flow/top/session.tcl
source flow/top/report.tcl

set reports $build/reports
read_db $build/7_eco_work.odb
set_kit_rc
set_kit_dont_use

# The margin covers the step from this extraction to sign-off's and the
# buffers' own nets, which carry no extracted wire until the new route.
set margin 5

# Timing reads the extraction back from a SPEF, as final.tcl and sign-off
# do: on the lane, timing straight from extract_parasitics put the clocks
# about 36 ps early at FF. A net that lost its wire in this session is
# left out of the new SPEF,
# and read_spef keeps the parasitics of every net that a file leaves out,
# so such a net would still be timed on its old wire. Each net without a
# wire therefore gets an entry of its own with no wire and no capacitance.
proc extract_top {} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    set spef $::reports/eco_$::corner.spef
    write_spef $spef
    spef_unrouted_nets $spef
    read_spef $spef
}

proc spef_unrouted_nets {spef} {
    set out [open $spef a]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
            continue
        }
        set driver ""
        set loads {}
        set pins {}
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $name
                lappend pins "*I $name O"
            } else {
                lappend loads $name
                lappend pins "*I $name I"
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
                lappend pins "*P [$bterm getName] I"
            } else {
                lappend loads [$bterm getName]
                lappend pins "*P [$bterm getName] O"
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        puts $out "\n*D_NET [$net getName] 0\n*CONN\n[join $pins \n]\n*RES"
        set index 0
        foreach load $loads {
            puts $out "[incr index] $driver $load 0.001"
        }
        puts $out "*END"
    }
    close $out
}

proc hold_failures {limit} {
    return [llength [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]]
}

proc worst_hold {} {
    set worst inf
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Hold endpoints on instance pins under a limit, as {iterm slack limit}
# lists; the instances in the dict 'raised' take the limit plus 'extra'
proc hold_pins {limit {extra 0} {raised {}}} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max [expr {$limit + $extra}]] {
        set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
        if {$iterm eq "NULL"} {
            continue
        }
        set slack [get_property $path_end slack]
        set own_limit $limit
        if {[dict exists $raised [[$iterm getInst] getName]]} {
            set own_limit [expr {$limit + $extra}]
        }
        if {$slack < $own_limit} {
            lappend found [list $iterm $slack $own_limit]
        }
    }
    return $found
}


# Setup slack at SS through the output of each LVT cell, written by the
# slow session for the fast one, which cannot time SS
proc write_setup_slacks {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} {
                    continue
                }
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < 1e9} {
                    puts $out "[$inst getName] $slack"
                }
            }
        }
    }
    close $out
}

# Neither the kit nor the constraints set a fanout limit, and OpenSTA's
# fanout count crashes without one, so only slew and capacitance are counted
proc electrical_figures {} {
    return [format "slew %d, capacitance %d pins over the limits" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract_top
set ::clock_tree_built 1
source constraints/ec_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/top/shift_ports.tcl
set_boundary_hold_margin

set when [expr {[info exists ::env(ECO_CHECK)] ? "after" : "before"}]
set block [ord::get_db_block]

# Rounds
# A second round (ECO_ROUND=2) repairs what the first round's new route
# left. Its sessions run only where a check session of the first round
# found a miss (reports/eco_open_CORNER), and its check sessions only
# where its repair sessions changed something (reports/eco_round2_ran).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round > 1} {
    if {$when eq "before" && ![llength [glob -nocomplain $reports/eco_open_*]]} {
        puts "eco: round $round not needed, the first round's checks found no miss"
        exit
    }
    if {$when eq "after" && ![file exists $reports/eco_round2_ran]} {
        puts "eco: round $round made no change, nothing to check again"
        exit
    }
}

# Nets and their pins before the repair
proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Block skew
# No repair here can bring the latest clock sinks earlier, so on the
# extracted top,
# each leaf buffer whose earliest sink lies more than the window below the
# block's latest arrival gets delay buffers ahead of its input. The
# block's arrivals are the top's own registers, the backup SRAMs' clock
# pins and the lanes' registers, taken at the lane pin plus the lane's
# insertion from its view (block_arrivals in flow/top/report.tcl). Global
# route pads to a narrower window (flow/top/grt.tcl), so that this step
# normally finds nothing.
set skew_window 85.0
set lane_latency [lane_view_latency $lane_views/ec_lane_SS.lib]

# Clock-pin slew
# Sign-off holds the clock pins to 60 ps at TT. Global route sizes up the
# drivers of pins over 60 ps at SS on its estimate (flow/top/grt.tcl); here,
# on the extraction, a pin over 75 ps at SS is a miss, and its driver goes
# one size up. The resized drivers move with the new cells, and their
# nets are routed again (as the rewired clock nets are, by
# flow/top/eco_route.tcl).
set leaf_slew_limit 75.0
set slew_leaves {}
set resized_leaves {}
set skew_pads 0
if {$corner eq "slow"} {
    report_clock_tree eco_${when} $lane_latency
    set slew_leaves [clock_leaves_over $leaf_slew_limit "eco: slow $when"]
    if {$when eq "before" && [llength $slew_leaves]} {
        foreach entry $slew_leaves {
            set leaf [lindex $entry 0]
            if {[upsize_clock_driver $leaf]} {
                lappend resized_leaves $leaf
            }
        }
        extract_top
        clock_leaves_over $leaf_slew_limit "eco: slow resized"
    }
    set early [early_leaves $lane_latency $skew_window]
    if {$when eq "before"} {
        set new_cells $resized_leaves
        # A second pass, on the new extraction, tops up what the first one
        # left
        for {set pass 0} {$pass < 2 && [llength $early]} {incr pass} {
            lappend new_cells {*}[pad_early_leaves $early eco_skew_${round} skew_pads]
            extract_top
            set early [early_leaves $lane_latency $skew_window]
        }
        # Only the new cells move
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        puts "eco: slow: [expr {[llength $new_cells] - [llength $resized_leaves]}] clock pad cells on $skew_pads leaves,\
            [llength $resized_leaves] clock drivers sized up"
        set file [open $reports/eco_rewire.txt a]
        foreach leaf $resized_leaves {
            foreach iterm [$leaf getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    puts $file [[$iterm getNet] getName]
                }
            }
        }
        close $file
    }
}

# Lane input pins
# The lanes' views limit each input to 200 ps (scripts/lane_views.tcl),
# which keeps the kit's 320 ps at the lane's first cells, so a lane input
# over 200 ps at SS is a miss, counted with the slew figures too. Global
# route repairs them on estimates (flow/top/grt.tcl). Where this repair
# runs at all, every lane input over 150 ps also gets a BUFx4 beside its
# pin, since the new route moves some pins past 200 ps, and design repair
# then takes the net up to that buffer.
set lane_slew_limit 200.0
set lane_slew_target 150.0
set lane_pins {}
if {$corner eq "slow"} {
    set lane_pins [lane_pins_over $lane_slew_limit]
    puts [format "eco: slow %s: %d lane input pins over %.0f ps at SS" $when [llength $lane_pins] $lane_slew_limit]
    foreach entry [lrange $lane_pins 0 4] {
        puts [format "eco:   %s/%s %.1f ps" {*}$entry]
    }
}
set design_repair [expr {$corner eq "slow" && ([llength $lane_pins] > 0 || \
    [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0)}]
set lane_buffers 0
if {$design_repair && $when eq "before"} {
    foreach entry [lane_pins_over $lane_slew_target] {
        lassign $entry inst_name port
        set iterm [[$block findInst $inst_name] findITerm $port]
        if {$iterm eq "NULL"} {
            error "eco: no pin $port on $inst_name"
        }
        pad_load_pin $iterm 1 eco_lane_input_${round}_[incr lane_buffers] BUFx4
    }
    puts [format "eco: slow: %d lane inputs over %.0f ps buffered" $lane_buffers $lane_slew_target]
}

set under [hold_failures $margin]
puts [format "eco: %s %s: hold WNS %.1f ps, %d endpoints under 0, %d under the %d ps margin" \
    $corner $when [worst_hold] [hold_failures 0] $under $margin]
puts "eco: $corner $when: [electrical_figures]"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/eco_${when}_$corner.txt
report_check_types -max_slew -max_capacitance -violators \
    > $reports/eco_${when}_electrical_$corner.txt
if {$when eq "after"} {
    # The round's verdict at this corner, for a further round
    # (a miss, not the margin: the margin alone does not call for a new route)
    set open [expr {[hold_failures 0] > 0 || [llength $lane_pins] > 0 || [llength $slew_leaves] > 0 || \
        [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
    file delete $reports/eco_open_$corner
    if {$open} {
        close [open $reports/eco_open_$corner w]
    }
    puts "eco: $corner after round $round: [expr {$open ? "misses left" : "clean"}]"
    exit
}
# Setup by flavour
# Flat timing reads the paths into the lanes worse than the lanes' views
# do: on the fourth clean build's final, u_lane0/sync_pulse was at -38.4
# ps flat against -20.5 ps on the views' input-edge tables. So each
# endpoint under this margin at SS gets the slowest RVT cell of its path
# swapped for its LVT twin, pass after pass. The twins share footprint,
# pins and wires, so no route follows, and the fast session sees the
# swaps before it repairs hold.
set setup_margin 30.0
set setup_swaps 0
set master_swaps {}
if {$corner eq "slow" && $when eq "before"} {
    for {set pass 0} {$pass < 10} {incr pass} {
        set count 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
            set slowest ""
            set slowest_delay -1.0
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set inst [get_cells -quiet -of_objects $pin]
                    if {$inst ne "" && [regexp {^(.*)_ASAP7_75t_R$} [get_property $inst ref_name] -> base] &&
                        [get_lib_cells -quiet */${base}_ASAP7_75t_L] ne "" && $arrival - $previous > $slowest_delay} {
                        set slowest $inst
                        set slowest_base $base
                        set slowest_delay [expr {$arrival - $previous}]
                    }
                }
                set previous $arrival
            }
            if {$slowest ne ""} {
                replace_cell $slowest [lindex [get_lib_cells */${slowest_base}_ASAP7_75t_L] 0]
                lappend master_swaps [[sta::sta_to_db_inst $slowest] getName] ${slowest_base}_ASAP7_75t_L
                incr count
            }
        }
        if {$count == 0} {
            break
        }
        incr setup_swaps $count
    }
    set worst_setup inf
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set worst_setup [expr {min($worst_setup, [get_property $path_end slack])}]
    }
    puts [format "eco: slow: %d RVT cells swapped to LVT for setup, WNS %.1f ps" $setup_swaps $worst_setup]
}

if {$corner eq "slow"} {
    write_setup_slacks $reports/eco_setup_slack.txt
}
if {$under == 0 && !$design_repair && !$skew_pads && !$setup_swaps && ![llength $resized_leaves]} {
    exit
}
if {$round > 1} {
    close [open $reports/eco_round2_ran w]
}

# Design repair
# Global routing's estimates left these nets at up to 320 ps, and the
# detailed route came out up to 45% slower on the extracted wires, mostly
# where a weak driver (SDFHx1 QN, x1 gates) runs over a whole lane to its
# first repeater. The repair works from the extraction, sizes and buffers
# with the estimated wire of the next route, and keeps a margin for that
# route. With 15% the nets up to the lane input buffers came out of the
# new route at up to 366 ps, so slew keeps 30%. Cells that it resized or that the legaliser moved lose the wires
# of all their nets, so that the extraction that follows does not time
# stale wires.
if {$design_repair} {
    set placed_before [dict create]
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set cells_before_repair [llength [$block getInsts]]
    # test_mode is held by case analysis, which the resizer honours, and
    # its net runs to every lane, so it is released for the repair
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 30 -cap_margin 15
    # The nets that the repair creates have no wire yet, so the extraction
    # gives them none, and a second pass times every net on placement
    # estimates. Without it, one net of the first ECO'd top at 12 (a BUFx2
    # that the repair added, driving about 195 um to two loads) came out of
    # the new route at 421 ps against 320.
    estimate_parasitics -placement
    repair_design -slew_margin 30 -cap_margin 15
    set_case_analysis 0 [get_ports test_mode]
    # Only new and resized cells move: the routed cells that this session
    # has not changed are locked. With every cell free, the legaliser of
    # the third clean build's second round moved routed cells by up to 49
    # um around the new buffers, and each moved cell's nets lost their
    # wires.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] &&
            [dict get $routed_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name] &&
            [dict get $placed_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    extract_top
    puts "eco: $corner: design repair added [expr {[llength [$block getInsts]] - $cells_before_repair}] cells,\
        $touched wires removed, [electrical_figures] (unrouted nets carry no wire)"
}

# Hold by flavour
# Each route of every net moves the hold of endpoints that the round did
# not touch: in the fourth clean build the first round padded 44 and its
# route left 13 others under 0 at FF. An LVT cell swapped for its RVT twin
# keeps its footprint, pins and wires, so no route follows. Each endpoint
# under the margin first gets the LVT cell nearest to it on its data path
# swapped, where the slow session measured more than 50 ps of setup slack
# through it, pass after pass; only what is left gets delay buffers. On a
# copy of that round's database, 71 swaps took the endpoints under 0 from
# 13 to 1 and left setup at SS unchanged.
if {$corner eq "fast"} {
    set slack_file $reports/eco_setup_slack.txt
    if {![file exists $slack_file]} {
        error "eco: no setup slacks from the slow session ($slack_file)"
    }
    set setup_slack [dict create]
    set file [open $slack_file]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set setup_slack {*}$line
        }
    }
    close $file
    set swapped [dict create]
    for {set pass 0} {$pass < 6} {incr pass} {
        set count 0
        foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pins {}
            foreach point [get_property $path_end points] {
                lappend pins [get_property $point pin]
            }
            foreach pin [lreverse $pins] {
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [get_cells -quiet -of_objects $pin]
                if {$inst eq ""} {
                    continue
                }
                set name [get_full_name $inst]
                if {[dict exists $swapped $name] || ![dict exists $setup_slack $name] ||
                    [dict get $setup_slack $name] < 50.0 ||
                    ![regexp {^(.*)_ASAP7_75t_L$} [get_property $inst ref_name] -> base]} {
                    continue
                }
                set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
                if {$twin eq ""} {
                    continue
                }
                replace_cell $inst [lindex $twin 0]
                lappend master_swaps [[sta::sta_to_db_inst $inst] getName] ${base}_ASAP7_75t_R
                dict set swapped $name $base
                incr count
                break
            }
        }
        if {$count == 0} {
            break
        }
    }
    set under [hold_failures $margin]
    puts [format "eco: fast: %d LVT cells swapped to RVT for hold, WNS %.1f ps, %d endpoints under 0, %d under the margin" \
        [dict size $swapped] [worst_hold] [hold_failures 0] $under]
}

# Only new cells move: the routed ones are locked around the legaliser
set pads 0
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Registers behind this round's skew pads
# The pads' own nets carry no wire until the route, and the first pad of
# each chain sees its driver's edge instead of the slower one at the end
# of the old wire, so the clocks behind them read early at FF. In the
# fourth clean build the backup SRAMs' write data behind two pads came out
# of the route 11 to 14 ps below this session's figure, so their
# endpoints take 15 ps more margin.
set skew_extra 15.0
set behind_pads [dict create]
if {$corner eq "fast"} {
    foreach inst [$block getInsts] {
        if {![string match eco_skew_${round}_* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set leaf [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [string match eco_skew_* [$leaf getName]]} {
                continue
            }
            foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
                if {[$sink getIoType] eq "INPUT"} {
                    dict set behind_pads [[$sink getInst] getName] 1
                }
            }
        }
    }
    puts "eco: fast: [dict size $behind_pads] registers and SRAMs behind this round's skew pads"
}

for {set pass 0} {$pass < 3} {incr pass} {
    set pins [hold_pins $margin $skew_extra $behind_pads]
    if {![llength $pins]} {
        break
    }
    # The padded pin's old net is routed again, which can move its other
    # loads either way (one lost 70 ps of hold at FF in the fourth clean
    # build), so from the next pass on it is timed with no wire, its
    # earliest arrival
    foreach pair $pins {
        lassign $pair iterm slack limit
        set net [$iterm getNet]
        set count [expr {max(1, int(ceil(($limit - $slack) / 11.0)))}]
        pad_load_pin $iterm $count eco_${corner}_hold_${round}_[incr pads]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "eco: %s: pass %d, %d endpoints padded" $corner $pass [llength $pins]]
    extract_top
}
if {[llength [hold_pins 0]]} {
    error "eco: hold misses left after three passes"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Rewired nets
# A data net whose pins changed loses its wire here. A clock net keeps its
# old wire until the route (flow/top/eco_route.tcl removes the wires of the
# nets listed), since the skew pads stand beside the leaves that they took
# over and the old wire is much closer to the new route than none. In the
# fourth clean build the fast session timed the backup SRAMs' clock net
# with no wire after two of its leaves were padded, saw that clock 16 ps
# early, and 12 write-data pins came out of the route under 0 at FF.
set changed 0
set file [open $reports/eco_rewire.txt a]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [net_pins $net] ne [dict get $pins_before $name]} {
        incr changed
        if {[$net getSigType] eq "CLOCK"} {
            puts $file $name
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
close $file
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $corner: $added cells added, $changed nets rewired"

# Sessions that only swapped masters
# The extraction reorders the wires of every net in memory, and where no
# route follows, those wires reach the final: on the fourth clean build
# two M2 stubs of 3 nm that the reordering wrote were lost when the DEF
# was streamed to GDS, and sign-off's LVS failed. So a session whose only
# changes are masters applies them to a fresh read of its input.
if {$added == 0 && $changed == 0 && !$design_repair && ![llength $resized_leaves] && [llength $master_swaps]} {
    set fresh [odb::dbDatabase_create]
    odb::read_db $fresh $build/7_eco_work.odb
    set fresh_block [[$fresh getChip] getBlock]
    foreach {name master} $master_swaps {
        if {![[$fresh_block findInst $name] swapMaster [$fresh findMaster $master]]} {
            error "eco: $name cannot take $master"
        }
    }
    odb::write_db $fresh $build/7_eco_work.odb
    puts "eco: $corner: [expr {[llength $master_swaps] / 2}] swaps written to the routed database as read"
    exit
}
write_db $build/7_eco_work.odb
