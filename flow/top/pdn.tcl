source flow/top/session.tcl

read_db $build/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap sizes
# M8 and M9 straps are 1.6 um wide with the 1.0 um that ASAP7 asks between
# wide M8 or M9 edges. A stack from M8 down to an M5 strap leaves a pad on
# M6, which may be at most 0.64 um high, so V5 and V6 are split into single
# cuts 0.088 um apart, each with its own small pad. V7 stays an array at the
# same pitch, so that every V7 cut sits on the M7 pad of a V6 cut: the M7 of
# a V7 array ends flush with its end cuts and needs that pad for enclosure.
# That holds only where both come to the same count. The V7 array fills its
# strap to the edges, while the split V6 cuts keep a margin of 25 to 36 nm,
# so a strap width gives one cut count to both only where the array leaves
# such a margin: a 1.0 um strap gets 12 V7 cuts and 11 V6 cuts, half a
# pitch apart (V7.M7.EN.1 at sign-off), and 0.992 um gets 11 of each, with
# 40 nm to spare. 1.6 um gets 18 of each. The same goes for the length of
# a stack along the M5 strap: a lane's M8 strap that overlaps the lane's M5
# straps in part (0.369 um at the north end, before the count below) gets
# 5 V7 cuts and 4 V6 cuts, so every lane strap lies wholly inside the M5
# straps' extent. Split V7 cuts are no way out: their pads stand 18 nm
# apart, and the deck found M7.S.2 253,672 times.
# V8 arrays at their default pitch fail the GDS check, hence 0.114.
set strap_width 1.6
set strap_spacing 1.0
set stack_cut_pitch {0.088 0.088}
set stack_split_cuts {M6 0.088}
set top_cut_pitch {0.114 0.114}

# Core grid
# The mesh is M8 and M9, and every M9 strap is a supply pin of the block.
# The top's own rows get M1 and M2 rails and M5 straps, which M8 reaches
# through stacked vias. M6 and M7 carry no straps, since the top routes
# signals on them over the lanes. An M8 pair every 10.8 um puts both nets
# into every row channel. These straps carry only the strips' own current
# and are 0.992 um wide (see above), so that a pair also fits into the 3.5 um between the
# top lane row and the halos of the backup SRAMs (a 1.6 um pair does not,
# and pdngen then fails on that channel). An M9 pair every 5.4 um keeps the lateral run on
# M8 short, since a lane's whole current enters M8 near its centre line.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.16 \
    -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 0.992 -spacing $strap_spacing -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch 5.4 \
    -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch \
    -split_cuts $stack_split_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# Lanes
# A lane's supply pins are its M5 straps, and the drop analysis draws each
# lane's current from them at their centre line. So the lane's own M8
# pairs are laid from that line: the VDD strap ends 0.5 um below it and the
# VSS strap starts 0.5 um above it, half the M8 spacing each. The pairs
# repeat every 5.2 um, which puts the next strap of each net 3.1 um from
# the line. The offset is the VDD strap's centre above the lane's edge.
set lane_master [[ord::get_db] findMaster ec_lane]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set pin_low {}
    set pin_high {}
    foreach mpin [[$lane_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M5"} {
                error "pdn: the lane's $net pin has a shape on [[$box getTechLayer] getName], not M5"
            }
            lappend pin_low [$box yMin]
            lappend pin_high [$box yMax]
        }
    }
    if {$pin_low eq {}} {
        error "pdn: the lane has no $net pin shapes"
    }
    # Extent that every M5 strap of the net covers
    set pin_lo($net) [expr {[tcl::mathfunc::max {*}$pin_low] / double($dbu)}]
    set pin_hi($net) [expr {[tcl::mathfunc::min {*}$pin_high] / double($dbu)}]
}
set pin_centre [expr {($pin_lo(VDD) + $pin_hi(VDD)) / 2.0}]
set lane_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set lane_offset [expr {fmod($pin_centre - $strap_spacing / 2 - $strap_width / 2, $lane_pitch)}]

# Pairs from the lane's south edge up, as many as lie wholly inside the
# M5 straps' extent with both straps. pdngen centres the first VDD strap
# at the offset above the lane's edge, and its VSS strap one strap and one
# spacing above that.
set half [expr {$strap_width / 2.0}]
set lane_pairs 0
while 1 {
    set vdd_c [expr {$lane_offset + $lane_pairs * $lane_pitch}]
    set vss_c [expr {$vdd_c + $strap_width + $strap_spacing}]
    if {$vdd_c + $half > $pin_hi(VDD) || $vss_c + $half > $pin_hi(VSS)} {
        break
    }
    incr lane_pairs
}
if {$lane_offset - $half < $pin_lo(VDD) || $lane_pairs == 0} {
    error "pdn: the lane's first M8 strap at [format %.3f $lane_offset] um does not lie inside its VDD pins ([format %.3f $pin_lo(VDD)] to [format %.3f $pin_hi(VDD)] um)"
}
puts [format "pdn: lane M8 pairs %d, first VDD centre %.3f um, pins VDD %.3f to %.3f, VSS %.3f to %.3f um" \
    $lane_pairs $lane_offset $pin_lo(VDD) $pin_hi(VDD) $pin_lo(VSS) $pin_hi(VSS)]

# The lanes' top M8 straps reach 0.142 um past their north edges. With no
# halo, the top's M5 straps in the row channels began 0.096 um above that
# edge, under those straps, and pdngen joined them there by a stack whose
# V5 overhung the M5 strap's end by 4 nm (M5.AUX.3, 144 times over the
# die). A 0.2 um halo on the north side keeps the top's own grid clear of
# them; the rows there already start 0.8 um above the lanes.
define_pdn_grid -name lanes -macro -cells ec_lane -halo {0.0 0.0 0.0 0.2}
add_pdn_stripe -grid lanes -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $lane_pitch -offset $lane_offset -starts_with POWER -number_of_straps $lane_pairs
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $stack_cut_pitch \
    -split_cuts $stack_split_cuts
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch $top_cut_pitch

# Backup SRAMs
# Their supply bars run across them on M4. The M5 straps over them follow
# the lane's pitch of 4.32 um, so that each net crosses every bar at least
# once, and M8 picks them up as in the core.
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 \
    -snap_to_grid
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch $stack_cut_pitch \
    -split_cuts $stack_split_cuts

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_pdn.odb
