set session_corners slow
source flow/top/session.tcl
source flow/top/report.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source constraints/ec_top.func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A clock buffer at a given place, driven by a net, driving a new one
proc clock_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# A run of buffers spaced evenly from one point to another, ahead of the
# given loads. It returns the run's instances.
proc delay_chain {prefix count input_net loads from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set net $input_net
    set insts {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set share [expr {($stage + 0.5) / $count}]
        set net [clock_buffer ${prefix}_$stage $::chain_buffer $net \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        lappend insts [[lindex [$net getITerms] 0] getInst]
    }
    move_loads $loads $net
    return $insts
}

proc remove_chain {insts input_net loads} {
    move_loads $loads $input_net
    foreach inst $insts {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Mean arrival of one clock at the top's own registers, slow corner
proc register_mean {clock} {
    estimate_parasitics -placement
    return [expr {[dict get [lindex [::clock_arrival::measure $clock] 2] slow] * 1e12}]
}

proc lane_pin_mean {} {
    estimate_parasitics -placement
    set times {}
    foreach lane [get_cells -filter "ref_name == ec_lane" *] {
        lappend times [clock_arrival [get_full_name $lane]/clk_mac clk_mac slow]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Size a delay chain so that a measured arrival meets its target. Two
# trial lengths give the delay of one stage, and the chain is then built
# to within half a stage of the target.
proc fit_chain {prefix input_net loads from to minimum target measure} {
    set trials {}
    foreach count [list $minimum [expr {$minimum + 4}]] {
        set insts [delay_chain $prefix $count $input_net $loads $from $to]
        lappend trials [{*}$measure]
        remove_chain $insts $input_net $loads
    }
    set stage [expr {([lindex $trials 1] - [lindex $trials 0]) / 4}]
    set count [expr {max($minimum, $minimum + round(($target - [lindex $trials 0]) / $stage))}]
    for {set round 0} {1} {incr round} {
        set insts [delay_chain $prefix $count $input_net $loads $from $to]
        set arrival [{*}$measure]
        set error [expr {$target - $arrival}]
        if {abs($error) <= $stage / 2 || ($count == $minimum && $error < 0) || $round == 2} {
            return [list $count $arrival]
        }
        remove_chain $insts $input_net $loads
        set count [expr {max($minimum, $count + round($error / $stage))}]
    }
}

set chain_buffer BUFx4_ASAP7_75t_$kit_main_flavor
set trunk_buffer BUFx12f_ASAP7_75t_$kit_main_flavor
set_propagated_clock [all_clocks]

# Clock sinks
# The clk_mac net reaches the eight lanes, the top's own clk_mac
# registers and the divider's clock gate.
set clock_net [[$block findBTerm clk_mac] getNet]
set lane_pins {}
set own_pins {}
set gate_pin {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "ec_lane"} {
        lappend lane_pins $iterm
    } elseif {[string match ICG* $master]} {
        set gate_pin $iterm
    } else {
        lappend own_pins $iterm
    }
}
set sym_net [[[$gate_pin getInst] findITerm GCLK] getNet]

# The tree builder would put the backup SRAMs on one macro tree, clocked
# well before the registers around them, so their clock pins are taken off
# and get a root of their own below.
set sram_pins {}
foreach iterm [$sym_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# Trunk geometry
# The vertical channel lies between the two lane columns. Lane clock pins
# sit on the lanes' north edges, so each row is fed from the channel (or
# the north strip) just above it, and the tree's centre lies half a lane
# north of the array's middle.
set west_edge {}
set east_edge {}
foreach iterm $lane_pins {
    set box [[$iterm getInst] getBBox]
    lappend west_edge [expr {double([$box xMin]) / $dbu}]
    lappend east_edge [expr {double([$box xMax]) / $dbu}]
}
set west_column_end [tcl::mathfunc::min {*}$east_edge]
set east_column_start [tcl::mathfunc::max {*}$west_edge]
set channel_x [expr {($west_column_end + $east_column_start) / 2}]

set rows {}
foreach iterm $lane_pins {
    lassign [pin_location $iterm] x y
    dict lappend rows [format %.3f $y] $iterm
}
set row_keys [lsort -real [dict keys $rows]]
if {[llength $row_keys] != 4} {
    error "expected lane clock pins in four rows, found [llength $row_keys]"
}
set tap_offset 3.0
set taps {}
foreach key $row_keys {
    lappend taps [expr {$key + $tap_offset}]
}
set south_y [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}]
set north_y [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]
set port_box [[lindex [[$block findBTerm clk_mac] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu}]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

# Trunk
# In from the west edge along the centre row channel, north to the tree's
# centre in the vertical channel, and out to one tap per row. Every run has
# a repeater at least every 40 um. The lanes' registers sit behind this
# trunk and the top's own behind a tree of buffers, and both are balanced
# at SS. Wire delay is the same at every corner while a buffer's is about
# half at FF, so with runs of up to 135 um unrepeated the lanes' registers
# came about 70 ps after the top's at FF, and hold repair put 2,158
# buffers on the paths into the lanes.
proc trunk_run {name input_net x1 y1} {
    set driver [[$input_net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {double($dx) / $dbu}]
    set y0 [expr {double($dy) / $dbu}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {max(0, int(ceil($length / 40.0)) - 1)}]
    set net $input_net
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set net [clock_buffer ${name}_rep$index $::trunk_buffer $net \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    return [clock_buffer $name $::trunk_buffer $net $x1 $y1]
}

foreach iterm [concat $lane_pins $own_pins [list $gate_pin]] {
    $iterm disconnect
}
set net [clock_buffer clk_trunk_in $trunk_buffer $clock_net [expr {$port_x + 2.0}] $port_y]
set turn_net [trunk_run clk_trunk_turn $net $channel_x $port_y]
set centre_net [trunk_run clk_trunk_centre $turn_net $channel_x $centre_y]
foreach side {south north} y [list $south_y $north_y] {
    set side_net($side) [trunk_run clk_trunk_$side $centre_net $channel_x $y]
}
# Each lane's clock pin has a buffer of its own just north of it, fed
# from its row's tap. Driven straight from the tap over 55 um, the pins
# saw up to 150 ps of slew at TT (268 ps on the last full build), and
# their arrivals spread by 23 ps from here to global route.
foreach key $row_keys tap_y $taps row {0 1 2 3} {
    set side [expr {$row < 2 ? "south" : "north"}]
    set net [trunk_run clk_row$row $side_net($side) $channel_x $tap_y]
    foreach iterm [dict get $rows $key] {
        lassign [pin_location $iterm] x y
        set lane_name [[$iterm getInst] getName]
        move_loads [list $iterm] [clock_buffer clk_${lane_name}_pin $trunk_buffer $net $x [expr {$tap_y - 1.0}]]
    }
}

# Own branch
# The divider's clock gate moves to the tree's centre, so that the clk_sym
# tree grows from the middle of its registers rather than from the north
# strip. The branch leaves the trunk there, and the gate and the own
# clk_mac registers hang at its end.
set gate_inst [$gate_pin getInst]
$gate_inst setLocation [to_dbu [expr {$channel_x + 2.0}]] [to_dbu $centre_y]

# The gate drives the whole clk_sym spine, and as ICGx2 it took 74 ps
# with a 42 ps first repeater behind it, so it is sized up.
$gate_inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$kit_main_flavor]
set branch_net [clock_buffer clk_own_head $chain_buffer $centre_net $channel_x [expr {$centre_y + 2.0}]]
set own_end_net [clock_buffer clk_own_end $chain_buffer $branch_net $channel_x [expr {$centre_y + 3.0}]]
$gate_pin connect $own_end_net

# The builder moves clk_own_mac towards its registers in the north strip,
# and that wire on the gate's net made clk_sym 43 ps later until the
# balance below cut it off, so a buffer beside the gate feeds it.
set own_feed_net [clock_buffer clk_own_mac_feed $chain_buffer $own_end_net $channel_x [expr {$centre_y + 4.0}]]
set own_mac_net [clock_buffer clk_own_mac $chain_buffer $own_feed_net $channel_x [expr {$centre_y + 5.0}]]
move_loads $own_pins $own_mac_net

# clk_sym spine
# One tree from the gate hung the west strip's south end at the end of a
# 330 um serial run. The gate now drives a spine of repeaters down the
# vertical channel to every row channel and along each of them to the west
# and east strips. Each register goes to the tap of its strip segment, or
# to its row's middle tap in the channels and the north strip, and the
# builder grows a tree below each tap only.
set spine_x [expr {$channel_x + 3.0}]
set west_strip_x [expr {[tcl::mathfunc::min {*}$west_edge] / 2}]
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
set east_strip_x [expr {([tcl::mathfunc::max {*}$east_edge] + $die_east) / 2}]
set sym_tap_ys [lmap tap_y $taps {expr {$tap_y + 3.0}}]
set segment_tops {}
foreach below [lrange $sym_tap_ys 0 end-1] above [lrange $sym_tap_ys 1 end] {
    lappend segment_tops [expr {($below + $above) / 2}]
}

set tap_sinks [dict create]
foreach iterm [$sym_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    lassign [pin_location $iterm] x y
    set row 0
    foreach top $segment_tops {
        if {$y > $top} {
            incr row
        }
    }
    if {$x < [tcl::mathfunc::min {*}$west_edge]} {
        set side west
    } elseif {$x > [tcl::mathfunc::max {*}$east_edge]} {
        set side east
    } else {
        set side middle
    }
    dict lappend tap_sinks $side$row $iterm
}

set spine_side [dict create]
foreach side {south north} y [list $south_y $north_y] {
    dict set spine_side $side [trunk_run clk_sym_spine_$side $sym_net $spine_x $y]
}
set tap_nets {}
foreach tap_y $sym_tap_ys row {0 1 2 3} {
    set side [expr {$row < 2 ? "south" : "north"}]
    set row_net [trunk_run clk_sym_row$row [dict get $spine_side $side] $spine_x $tap_y]
    foreach tap_side {west middle east} tap_x [list $west_strip_x [expr {$spine_x + 1.0}] $east_strip_x] {
        if {![dict exists $tap_sinks $tap_side$row]} {
            continue
        }
        set tap_net [trunk_run clk_sym_tap_$tap_side$row $row_net $tap_x $tap_y]
        move_loads [dict get $tap_sinks $tap_side$row] $tap_net
        lappend tap_nets [$tap_net getName]
        puts [format "cts: clk_sym tap %s%d at (%.1f, %.1f) with %d sinks" $tap_side $row $tap_x $tap_y \
            [llength [dict get $tap_sinks $tap_side$row]]]
    }
}

# Register trees
# Only the top's own register nets get a tree from the builder. The trunk
# above them is left as built. The clk_sym registers stand in narrow strips
# and channels around the lanes, and the builder's branch points stand
# where the lanes leave room, so some leaves are fed over long wires. The
# balance below takes care of those.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat $tap_nets [list [$own_mac_net getName]]] \
    -root_buf $trunk_buffer -buf_list [list BUFx4_ASAP7_75t_$kit_main_flavor \
    BUFx8_ASAP7_75t_$kit_main_flavor $trunk_buffer] -sink_clustering_enable

# Stray sinks
# The builder leaves a few registers on upper nets of its tree, where one
# sat 186 um from its driver with a clock-pin slew of 218 ps at TT and
# came 40 ps before the leaves. Each such register moves to the leaf net
# whose buffer is nearest.
proc tree_nets {root} {
    set nets [list $root]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[tree_nets $output]
            }
        }
    }
    return $nets
}

# Register and macro clock pins of a net. The builder's dummy loads drive
# nothing, and its buffers are no sinks.
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set drives [[$inst getMaster] isBlock]
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {$drives} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc has_child_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] &&
            [[$inst findITerm Y] getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc inst_location {inst} {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Leaf buffers of a tree: buffers whose net drives sinks and no buffer
proc leaf_buffers {root} {
    set leaves {}
    foreach net [tree_nets $root] {
        if {[llength [net_sinks $net]] && ![has_child_buffers $net]} {
            lappend leaves [[$net getFirstOutput] getInst]
        }
    }
    return $leaves
}

proc nearest_inst {insts x y} {
    set best inf
    set found NULL
    foreach inst $insts {
        lassign [inst_location $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $inst
        }
    }
    return $found
}

foreach root [list $sym_net $own_mac_net] {
    set leaves [leaf_buffers $root]
    foreach net [tree_nets $root] {
        if {![has_child_buffers $net]} {
            continue
        }
        foreach sink [net_sinks $net] {
            lassign [pin_location $sink] x y
            set leaf [nearest_inst $leaves $x $y]
            move_loads [list $sink] [[$leaf findITerm Y] getNet]
            puts [format "cts: %s moved from %s to %s" [[$sink getInst] getName] [$net getName] [$leaf getName]]
        }
    }
}

# Own clk_mac leaves
# The builder gave the 22 own clk_mac registers leaf nets up to 95 um
# long, and their clock pins saw up to 95 ps of slew at TT against the
# kit's 60. Where a leaf has a register more than 15 um from its driver,
# all its registers are grouped by place, at most eight within 15 um of
# the group's first one, and each group gets a buffer of its own at its
# middle, so that every register keeps the same depth. The own clk_mac
# chain of the balance makes up for the added stage.
foreach leaf [leaf_buffers $own_mac_net] {
    set leaf_net [[$leaf findITerm Y] getNet]
    lassign [inst_location $leaf] leaf_x leaf_y
    set far {}
    set spread 0.0
    foreach sink [net_sinks $leaf_net] {
        lassign [pin_location $sink] x y
        lappend far [list $sink $x $y]
        set spread [expr {max($spread, abs($x - $leaf_x) + abs($y - $leaf_y))}]
    }
    if {$spread <= 15.0} {
        continue
    }
    set far [lsort -real -index 2 $far]
    set group_index 0
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry sink x y
            if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= 15.0} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 2}]
        set group_net [clock_buffer [$leaf getName]_group[incr group_index] $chain_buffer $leaf_net \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        move_loads [lmap entry $group {lindex $entry 0}] $group_net
    }
}

# SRAM clock pins
# The SRAMs stand in one row at the top of the north strip. A run of
# repeaters every 40 um leaves the gate beside the tree's root, goes up the
# vertical channel to the middle of the row, and feeds one buffer beside
# each SRAM's clock pin. Each of those buffers is balanced as a leaf below.
# Hung on the upper nets of the register tree, as before, the pins came 560
# to 630 ps against registers at 500.
proc repeater_run {name input_net points} {
    set net $input_net
    set index 0
    set carried 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set along [expr {40.0 - $carried}]} {$along < $length} {set along [expr {$along + 40.0}]} {
            set share [expr {$along / $length}]
            set net [clock_buffer ${name}_rep[incr index] $::trunk_buffer $net \
                [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set carried [expr {fmod($carried + $length, 40.0)}]
    }
    lassign [lindex $points end] x y
    return [clock_buffer $name $::trunk_buffer $net $x $y]
}

set sram_xs {}
set sram_ys {}
foreach iterm $sram_pins {
    lassign [pin_location $iterm] x y
    lappend sram_xs $x
    lappend sram_ys $y
}
set row_x [expr {[tcl::mathop::+ {*}$sram_xs] / [llength $sram_xs]}]
set row_y [expr {[tcl::mathop::+ {*}$sram_ys] / [llength $sram_ys]}]
set sram_root [repeater_run clk_sym_sram $sym_net \
    [list [list $channel_x $centre_y] [list $channel_x $row_y] [list $row_x $row_y]]]
set sram_buffers {}
foreach iterm $sram_pins x $sram_xs y $sram_ys {
    set sram_net [clock_buffer clk_sram_[llength $sram_buffers] $chain_buffer $sram_root [expr {$x - 1.5}] $y]
    $iterm connect $sram_net
    lappend sram_buffers [[$sram_net getFirstOutput] getInst]
}

# Far leaf buffers
# The builder keeps its branch buffers in the channels, and a few leaf
# buffers stand far from the registers they drive. In the third clean
# build four leaf nets of the tap middle0 tree drove 13 to 19 registers in
# the row channel at y = 115 um from buffers near (110, 150), 70 to 100 um
# away: their clock pins came out of the route at 81 to 171 ps at SS, and
# sign-off measured 190 ps at TT against the kit's 60 ps for a clock pin.
# Each leaf buffer more than 40 um from the centre of its sinks moves to
# that centre, so that the long wire runs to one buffer input and the
# registers hang on a short net (the four were 67 to 106 um away; two
# leaves 51 um away measured 49 and 59 ps at SS). The limit was 60 um
# until the clean make of b516e69, whose global route measured one leaf
# 53 um from its 14 registers (lane_tx_symbol[71] and its row, the group
# that failed sign-off's clock-pin slew at TT in the trial build of
# b3af77d) at 82.1 ps at SS with a BUFx12f, and still at 80.2 ps with a
# BUFx24 after the hold session: its slew is the wire's, which a larger
# driver does not cure, so leaves move from 40 um. The legaliser places
# the moved buffers with every other cell held, and the steps below see
# the new arrivals.
# A procedure, so that its names stay local: the trunk's centre_y and the
# like are globals of this script.
proc move_far_leaves {roots limit} {
    set moved {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach root $roots {
        foreach leaf [leaf_buffers $root] {
            set sinks [net_sinks [[$leaf findITerm Y] getNet]]
            if {![llength $sinks]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $sinks {
                lassign [pin_location $sink] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set sink_x [expr {$sum_x / [llength $sinks]}]
            set sink_y [expr {$sum_y / [llength $sinks]}]
            lassign [inst_location $leaf] x y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance > $limit} {
                $leaf setLocation [expr {round($sink_x * $dbu)}] [expr {round($sink_y * $dbu)}]
                $leaf setPlacementStatus PLACED
                lappend moved $leaf
                puts [format "cts: leaf %s moved %.1f um to the centre of its %d sinks at (%.1f, %.1f)" \
                    [$leaf getName] $distance [llength $sinks] $sink_x $sink_y]
            }
        }
    }
    return $moved
}
set far_moved [move_far_leaves [list $sym_net $own_mac_net] 40.0]
puts "cts: [llength $far_moved] far leaf buffers moved to their sinks"
if {[llength $far_moved]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $far_moved} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Far leaves
# The builder hangs some leaves 100 um or more from their drivers, often
# over a lane: the east strip's, fed from the vertical channel, and the
# north strip's, fed from the row channel below the top row, came 90 ps
# after the median leaf. A leaf more than 30 ps after the median, or a
# group of such leaves within 20 um of one another, gets a run of
# repeaters from the tree buffer that reaches it soonest, reckoning 0.6 ps
# a micron, to a row channel or the north strip, along it, and on to the
# leaf, where no leg of the run crosses a lane and the run saves at least
# 20 ps. A second pass takes the leaves that the first one made late.
proc clock_pin_arrival {name} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    return [expr {[dict get $times clk_sym slow] * 1e12}]
}

# Mean arrival of each leaf's sinks, as a dict by leaf name
proc leaf_arrivals {leaves} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach leaf $leaves {
        set times {}
        foreach sink [net_sinks [[$leaf findITerm Y] getNet]] {
            lappend times [clock_pin_arrival "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        }
        dict set arrivals [$leaf getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $arrivals
}

set lane_boxes {}
foreach iterm $lane_pins {
    set box [[$iterm getInst] getBBox]
    lappend lane_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set lane_rows [lsort -real -index 0 -unique [lmap box $lane_boxes {list [lindex $box 1] [lindex $box 3]}]]
set run_heights {}
foreach below [lrange $lane_rows 0 end-1] above [lrange $lane_rows 1 end] {
    lappend run_heights [expr {([lindex $below 1] + [lindex $above 0]) / 2}]
}
lappend run_heights [expr {[lindex $lane_rows end 1] + 3.0}]

# Whether a vertical leg at x from y0 to y1 stays clear of the lanes
proc leg_clear {x y0 y1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $::lane_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x > $box_x0 && $x < $box_x1 && $high > $box_y0 + 0.5 && $low < $box_y1 - 0.5} {
            return 0
        }
    }
    return 1
}

set register_leaves [leaf_buffers $sym_net]
set runs {}
set fed {}
for {set pass 0} {$pass < 2} {incr pass} {
    set arrivals [leaf_arrivals $register_leaves]
    set median [lindex [lsort -real [dict values $arrivals]] [expr {[dict size $arrivals] / 2}]]
    set reaches {}
    foreach net [tree_nets $sym_net] {
        set driver [[$net getFirstOutput] getInst]
        if {[string match BUF* [[$driver getMaster] getName]] && [has_child_buffers $net] &&
            ![string match clk_sym_sram* [$driver getName]]} {
            lappend reaches [list $driver [clock_pin_arrival [$driver getName]/Y] {*}[inst_location $driver]]
        }
    }

    foreach {name arrival} [lsort -real -stride 2 -index 1 -decreasing $arrivals] {
        if {$arrival <= $median + 30.0} {
            break
        }
        if {$name in $fed} {
            continue
        }
        set leaf [$block findInst $name]
        set input [$leaf findITerm A]
        lassign [inst_location $leaf] x y
        set joined 0
        foreach run $runs {
            lassign $run run_net run_x run_y
            if {abs($run_x - $x) + abs($run_y - $y) <= 20.0} {
                move_loads [list $input] $run_net
                lappend fed $name
                set joined 1
                break
            }
        }
        if {$joined} {
            continue
        }
        set best inf
        foreach reach $reaches {
            lassign $reach upper upper_arrival upper_x upper_y
            foreach height $run_heights {
                if {![leg_clear $upper_x $upper_y $height] || ![leg_clear $x $height $y]} {
                    continue
                }
                set length [expr {abs($height - $upper_y) + abs($upper_x - $x) + abs($height - $y)}]
                set estimate [expr {$upper_arrival + 0.6 * $length + 30.0}]
                if {$estimate < $best} {
                    set best $estimate
                    set chosen [list $upper $upper_x $upper_y $height]
                }
            }
        }
        if {$best > $arrival - 20.0} {
            continue
        }
        lassign $chosen upper upper_x upper_y height
        set run_net [repeater_run ${name}_run [[$upper findITerm Y] getNet] \
            [list [list $upper_x $upper_y] [list $upper_x $height] [list $x $height] [list [expr {$x - 2.0}] $y]]]
        move_loads [list $input] $run_net
        lappend runs [list $run_net $x $y]
        lappend fed $name
        puts [format "cts: %s (%.1f ps, median %.1f ps) fed over a run from %s, about %.1f ps" \
            $name $arrival $median [$upper getName] $best]
    }
}

detailed_placement
estimate_parasitics -placement

# Balance
# The lane pins get at least the top's share of the insertion. The lanes'
# registers (the lane pins plus the lane's own insertion, which its view
# gives) set the target of the top's own clk_sym leaves. Where even the
# latest leaf is early, the own branch gets a common chain first. Each
# leaf that is still early then gets a chain of its own ahead of it, and
# where the target is later than the lanes, the lanes' two trunk sides get
# a chain too. The own clk_mac registers follow the own clk_sym registers.
proc latest_leaf {} {
    return [tcl::mathfunc::max {*}[dict values [leaf_arrivals $::balance_leaves]]]
}

# The backup SRAMs are clocked 30 ps ahead of the registers. Their inputs
# need about 50 ps of hold, and paths out of them have setup to spare.
set sram_lead 30.0
proc leaf_target {leaf target} {
    if {[lsearch -exact $::sram_buffers $leaf] >= 0} {
        return [expr {$target - $::sram_lead}]
    }
    return $target
}

# Chains ahead of every leaf short of its target, corrected twice on the
# measured delay of one stage
proc pad_leaves {leaves target} {
    set stage 20.0
    set counts [dict create]
    set chains [dict create]
    set arrivals [leaf_arrivals $leaves]
    set ranked [lsort -real -stride 2 -index 1 -decreasing $arrivals]
    puts [format "cts: leaves at %.1f to %.1f ps before padding" [lindex $ranked end] [lindex $ranked 1]]
    foreach {name arrival} [lrange $ranked 0 9] {
        set leaf [[ord::get_db_block] findInst $name]
        lassign [inst_location $leaf] x y
        lassign [inst_location [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]] feed_x feed_y
        puts [format "cts: late leaf %s %.1f ps at (%.0f, %.0f), fed from (%.0f, %.0f)" $name $arrival $x $y $feed_x $feed_y]
    }
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach leaf $leaves {
            set name [$leaf getName]
            set error [expr {[leaf_target $leaf $target] - [dict get $arrivals $name]}]
            if {abs($error) <= $stage / 2} {
                continue
            }
            set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
            set new_count [expr {max(0, $count + round($error / $stage))}]
            if {$new_count == $count} {
                continue
            }
            set input [$leaf findITerm A]
            if {$count > 0} {
                lassign [dict get $chains $name] insts feed_net
                remove_chain $insts $feed_net [list $input]
            }
            set feed_net [$input getNet]
            if {$new_count > 0} {
                set at [inst_location $leaf]
                dict set chains $name [list [delay_chain ${name}_pad $new_count $feed_net [list $input] $at $at] $feed_net]
            }
            dict set counts $name $new_count
            incr changed
        }
        if {!$changed} {
            break
        }
        set before $arrivals
        set arrivals [leaf_arrivals $leaves]
        set added 0
        set gained 0.0
        dict for {name count} $counts {
            if {$count > 0} {
                incr added $count
                set gained [expr {$gained + [dict get $arrivals $name] - [dict get $before $name]}]
            }
        }
        if {$round == 0 && $added > 0 && $gained > 0} {
            set stage [expr {$gained / $added}]
        }
    }
    set total 0
    dict for {name count} $counts {
        incr total $count
    }
    set values [dict values $arrivals]
    puts [format "cts: %d pad buffers at %.1f ps a stage, leaves at %.1f to %.1f ps against %.1f ps" \
        $total $stage [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
}

set lane_pin_target 245.0
set lane_latency [lane_view_latency $lane_views/ec_lane_SS.lib]
puts [format "cts: lane insertion %.1f ps from its view" $lane_latency]

set lane_pin_arrival [lane_pin_mean]
if {$lane_pin_arrival < $lane_pin_target} {
    set pad_at [list [expr {$port_x + 1.0}] $port_y]
    lassign [fit_chain clk_trunk_pad $clock_net [list [[$block findInst clk_trunk_in] findITerm A]] \
        $pad_at $pad_at 0 $lane_pin_target lane_pin_mean] count lane_pin_arrival
    puts [format "cts: %d stages ahead of the trunk" $count]
}
puts [format "cts: lane pins at %.1f ps" $lane_pin_arrival]

set lane_target [expr {$lane_pin_arrival + $lane_latency}]

set balance_leaves [concat [leaf_buffers $sym_net] $sram_buffers]
set own_at [list $channel_x [expr {$centre_y + 3.0}]]
set latest [latest_leaf]
if {$latest < $lane_target} {
    lassign [fit_chain clk_own_pad $branch_net [list [[$block findInst clk_own_end] findITerm A]] \
        $own_at $own_at 0 $lane_target latest_leaf] count latest
    puts [format "cts: %d stages on the own branch, latest leaf at %.1f ps" $count $latest]
}
# The target is the later of the lanes' registers and the latest leaf,
# but no later than lets the lanes' latest clk_mac register meet the
# specification's block insertion of 595 ps. Leaves after that stay late.
# The limit keeps 45 ps: the lane's own clock report put its latest
# register 20 ps after its view's longest clock path (215.0 against
# 194.7 ps at C = 16), and the latest lane pin came 23 ps later at global
# route than here, where the rows' pins agree within 1 ps.
lassign [lane_view_paths $lane_views/ec_lane_SS.lib] lane_earliest lane_latest
set sym_limit [expr {595.0 - 45.0 - $lane_latest + $lane_latency}]
set sym_target [expr {min(max($lane_target, $latest), $sym_limit)}]
puts [format "cts: own clk_sym leaves to %.1f ps (lanes' registers at %.1f ps, latest leaf %.1f ps, limit %.1f ps)" \
    $sym_target $lane_target $latest $sym_limit]
pad_leaves $balance_leaves $sym_target

# The own clk_mac registers follow the own clk_sym registers, but their
# mean stays 25 ps under the block's clk_mac insertion of 595 ps.
set own_mac_target [expr {min([register_mean clk_sym], 595.0 - 25.0)}]
lassign [fit_chain clk_own_mac_pad $own_end_net [list [[$block findInst clk_own_mac_feed] findITerm A]] \
    $own_at $own_at 0 $own_mac_target {register_mean clk_mac}] count mac_mean
puts [format "cts: %d stages on the own clk_mac branch" $count]

if {$sym_target > $lane_target + 10.0} {
    set side_loads {}
    foreach iterm [$centre_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^clk_trunk_(south|north)} $name]} {
            lappend side_loads $iterm
        }
    }
    if {[llength $side_loads] != 2} {
        error "expected the two trunk sides on the centre net, found [llength $side_loads]"
    }
    set centre_at [list $channel_x $centre_y]
    set chain_buffer $trunk_buffer
    lassign [fit_chain clk_lane_pad $centre_net $side_loads $centre_at $centre_at 0 \
        [expr {$sym_target - $lane_latency}] lane_pin_mean] count lane_pin_arrival
    set chain_buffer BUFx4_ASAP7_75t_$kit_main_flavor
    puts [format "cts: %d stages ahead of the lanes, lane pins at %.1f ps" $count $lane_pin_arrival]
}

detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_clock_tree cts_tree $lane_latency

# Timing repair
# Port budgets follow the tree, so the constraints are read again. Scan
# enable stays free, so that shift paths get their hold repair too.
set ::clock_tree_built 1
source constraints/ec_top.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source flow/top/shift_ports.tcl
set_boundary_hold_margin

# The resizer leaves nets under case analysis alone, and test_mode runs
# to every lane, so it is released for the electrical repair only
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/5_cts.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts $lane_latency
