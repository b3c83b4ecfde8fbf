source flow/common/session.tcl

set design ec_lane
set build build/$design
read_db $build/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, and M5 straps that are the lane's supply pins. The
# top reaches the straps from M6, so the lane has no ring. A strap pair
# every 4.32 um puts at least one of each net over every SRAM's M4 supply
# bars, which span 8.17 um.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 \
    -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_pdn.odb
