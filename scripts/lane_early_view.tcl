# Lane early timing model at one corner

source flow/common/kit.tcl
source scripts/early_model.tcl

# One corner only, as for the late model
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1111
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $corner $flavor] {
        read_liberty $lib
    }
}
read_liberty [kit_macro_liberty fakeregfile_64x64]
read_db $::env(LANE_DB)
read_spef $::env(LANE_SPEF)

# The late model's conditions
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
write_early_model [read_text $views/ec_lane_$corner.lib] ec_lane_${corner}_early $views/ec_lane_${corner}_early.lib
