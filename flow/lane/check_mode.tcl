source flow/common/session.tcl

set design ec_lane
set build build/$design
set mode $::env(MODE)
read_db $build/4_place.odb

read_checked_sdc constraints/$design.$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every register behind the divider's gates untimed in shift.
# Sign-off times them, and here test_mode is released so that check_setup
# sees them too.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set_input_delay -clock scan_clk 0 [get_ports test_mode]
}

check_constraints $build/reports/check_setup_$mode.txt
puts "check: $mode constraints match the placed lane and leave nothing unconstrained"
