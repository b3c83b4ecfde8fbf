source flow/top/session.tcl

read_db $build/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The mesh is M8 and M9, with the block's supply pins on M9. The top's own
# rows get M1 and M2 rails and M5 straps, which M8 reaches through stacked
# vias. M6 and M7 carry no straps, since the top routes signals on them
# over the lanes. An M8 pair every 10.8 um puts both nets into every row
# channel (11.88 um) and over every lane about eleven times. M9 pairs stand
# every 21.6 um, so no M8 segment runs more than 10.8 um to its feed.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.16 \
    -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays break the deck above M5. V6 needs 45 nm
# between cuts, and V8 arrays at their default pitch fail the GDS check,
# so both cut pitches are set.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
# A lane's supply pins are its M5 straps. M8 crosses them, and a via
# stack joins the two at every crossing.
define_pdn_grid -name lanes -macro -cells ec_lane -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}

# Backup SRAMs
# Their supply bars run across them on M4. The M5 straps over them follow
# the lane's pitch of 4.32 um, so that each net crosses every bar at least
# once, and M8 picks them up as in the core.
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 \
    -snap_to_grid
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_pdn.odb
