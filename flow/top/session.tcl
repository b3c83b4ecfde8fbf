# Top session: kit views and the lane's views

source flow/common/session.tcl

set lane_views $::env(LANE_VIEWS)
read_lef $lane_views/ec_lane.lef
read_liberty -corner slow $lane_views/ec_lane_SS.lib
read_liberty -corner fast $lane_views/ec_lane_FF.lib

set design ec_top
set build $::env(TOP_BUILD)
file mkdir $build/reports
