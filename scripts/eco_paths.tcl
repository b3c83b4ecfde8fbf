# Setup and hold of the paths into the ECO's changed registers, one corner

set corner $::env(CORNER)
set session_corners $corner
source flow/common/session.tcl
package require json

set design $::env(DESIGN)
if {[info exists ::env(LANE_VIEWS)]} {
    read_lef $::env(LANE_VIEWS)/ec_lane.lef
    read_liberty -corner $corner $::env(LANE_VIEWS)/ec_lane_[dict get {slow SS typical TT fast FF} $corner].lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(DESIGN_SPEF)
set clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

set file [open $::env(PATCH_JSON)]
set patch [json::json2dict [read $file]]
close $file

# Registers grouped by their RTL name without the bit
set groups {}
dict for {name pins} [dict get $patch registers] {
    regsub {(\[\d+\])+_reg$} $name {} group
    foreach pin $pins {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
        if {![llength $found]} {
            puts "check: FAIL eco_paths $name/$pin is not in $::env(DESIGN_DB)"
            exit 1
        }
        dict lappend groups $group {*}$found
    }
}

puts [format "%-28s %-5s %6s %9s %9s  %s" group corner pins setup hold "worst setup start"]
# Each search frees the paths of the one before
dict for {group pins} $groups {
    set result {}
    foreach delay {max min} {
        set path_end [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts "check: FAIL eco_paths no timed path into $group"
            exit 1
        }
        lappend result [sta::time_sta_ui [$path_end slack]]
        if {$delay eq "max"} {
            set start [get_full_name [get_property $path_end startpoint]]
        }
    }
    puts [format "%-28s %-5s %6d %9.1f %9.1f  %s" $group $corner [llength $pins] {*}$result $start]
}
