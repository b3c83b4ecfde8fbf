# Top session: kit views and the lane's views

source flow/common/session.tcl

set lane_views $::env(LANE_VIEWS)
read_lef $lane_views/ec_lane.lef
foreach corner $session_corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    read_liberty -corner $corner $lane_views/ec_lane_$kit_corner.lib
}

set design ec_top
set build $::env(TOP_BUILD)
file mkdir $build/reports
