# Lane abstract and timing model at one corner

source flow/common/kit.tcl

# Only one corner is loaded. With two, write_timing_model gives the fast
# model the slow clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1111
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $corner $flavor] {
        read_liberty $lib
    }
}
read_liberty [kit_macro_liberty fakeregfile_64x64]
read_db $::env(LANE_DB)

# Parasitics
source $kit_dir/setRC.tcl
set routed [info exists ::env(LANE_SPEF)]
if {$routed} {
    read_spef $::env(LANE_SPEF)
}

# The model is made from clk_mac alone, not from the lane's SDC, for two
# reasons. write_timing_model drops every check and arc of a generated
# clock, so with clk_sym defined the lane's west, east, configuration and
# save pins would have no timing at all. Left undefined, clk_mac reaches
# those registers through the clock gates and the pins are timed against
# the clk_mac pin, which the top's multicycle paths expect. And the lane's
# set_driving_cell would add the port driver to every arc (about 25 ps)
# that the top counts again. The test controls stay free, so the scan
# pins keep their arcs for shift.
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]

# A placed lane has no tree, and its clock pin would show the whole
# unbuffered net (2.4 pF, over 2 ns). We build a stock tree in this session
# only, so that the top sees a buffer's load and roughly the lane's
# insertion until the routed lane's views replace these.
if {!$routed} {
    set_wire_rc -clock -layer M5
    set buffers {}
    foreach size {4 8 12} {
        lappend buffers BUFx${size}_ASAP7_75t_$kit_main_flavor
    }
    clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers -sink_clustering_enable
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top brings its own source latency
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
set model $views/ec_lane_$corner.lib
write_timing_model -library_name ec_lane_$corner -cell_name ec_lane $model

# Setup and hold against the input edge
# write_timing_model gives each input's setup and hold for one input edge,
# a sharp one unless a transition is set. At the top the lane pins come in
# at up to the 200 ps limit below, and the lane's first cells are slower
# on such an edge: flat timing of the fourth clean build missed setup by
# 38.4 ps on u_lane0's sync_pulse (145 ps at the pin, a BUFx2 of 64 ps
# behind it), where the sharp-edge model had the top clean. So a second
# model is written with every input but clk_mac at 200 ps, and each
# constraint becomes a table over the pin's transition from the two.
set lane_input_slew_limit 200.0
set_input_transition $lane_input_slew_limit [all_inputs -no_clocks]
set slow_edge_model $views/ec_lane_${corner}_slow_edge.lib
write_timing_model -library_name ec_lane_$corner -cell_name ec_lane $slow_edge_model
set_input_transition 0 [all_inputs]

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}
set text [read_text $model]
set slow_text [read_text $slow_edge_model]
file delete $slow_edge_model

set constraint {(_constraint)\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);}
set sharp_values [regexp -all -inline $constraint $text]
set slow_values [regexp -all -inline $constraint $slow_text]
if {![llength $sharp_values] || [llength $sharp_values] != [llength $slow_values]} {
    error "lane views: [expr {[llength $sharp_values] / 3}] constraints at a sharp edge,\
        [expr {[llength $slow_values] / 3}] at $lane_input_slew_limit ps"
}
set merged ""
set start 0
set tables 0
foreach {whole suffix sharp} $sharp_values {slow_whole slow_suffix slow} $slow_values {
    regexp -start $start -indices -- $constraint $text span
    lassign $span first last
    append merged [string range $text $start [expr {$first - 1}]]
    append merged "_constraint(lane_input_edge) \{\n          index_1(\"0.0, $lane_input_slew_limit\");\n          values(\"$sharp, $slow\");"
    set start [expr {$last + 1}]
    incr tables
}
append merged [string range $text $start end]
set text $merged
set template "\n  lu_table_template(lane_input_edge) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"0.0, $lane_input_slew_limit\");\n  \}"
if {![regsub {(\n  lu_table_template\()} $text "$template\\1" text]} {
    error "lane views: no table template in $model"
}
puts "lane views: $tables setup and hold constraints over the input edge"

# write_timing_model lists the supply ports as signal inputs. They are
# taken out, since the top joins them through its grid and its netlist
# must not show them as open inputs.
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text

# Each data and test input gets the lane's input transition limit of
# 200 ps. Past the pin the wire runs on inside the lane to its first
# cells, and the kit's 320 ps holds there only with the pin at 200 ps or
# less (flat timing of the second ECO build found 37 first cells over 320
# ps, behind lane pins at up to 497 ps). write_timing_model gives the pins
# no limit, so without this line no repair of the top sees them: global
# route estimated 117 lane pins of the third clean build over 200 ps, and
# none was repaired before the routed ECO. clk_mac is left out, since its
# slew belongs to the top's clock tree.
set lines {}
set pin_name ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin_name $name
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin_name ""
    }
    lappend lines $line
    if {$pin_name ne "" && $pin_name ne "clk_mac" &&
            [regexp {^(\s*)direction : input;$} $line -> indent]} {
        lappend lines "${indent}max_transition : $lane_input_slew_limit;"
    }
}
set text [join $lines "\n"]
set limited [regexp -all {max_transition : } $text]
if {$limited == 0} {
    error "lane views: no input pin took the transition limit"
}
puts "lane views: $limited input pins limited to $lane_input_slew_limit ps"
set file [open $model w]
puts -nonewline $file $text
close $file
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ec_lane.lef
}
