# Lane timing models against flat timing at the lane pins (sta)

source flow/common/kit.tcl
fconfigure stdout -buffering line

set analysis [expr {[info exists ::env(ANALYSIS)] ? $::env(ANALYSIS) : ""}]
if {$analysis ni {model flat compare}} {
    puts "check: FAIL lane_model ANALYSIS is '$analysis' (model, flat or compare)"
    exit 1
}

# Pin classes
# The sets follow the multicycle paths of the top's SDC. Scan pins are
# timed in shift only, the rest in function.
set classes {
    func {
        top_to_lane {input {cfg_* load_* word_valid rx_sample* tx_symbol*}}
        lane_to_top {output {save_* sts_* out_*}}
        sync_pulse {input {sync_pulse}}
    }
    shift {
        scan_in {input {scan_in*}}
        scan_out {output {scan_out*}}
    }
}
set corners {SS FF}

proc session_name {analysis mode corner} {
    return "lane_model_${analysis}_${mode}_[string tolower $corner]"
}

proc csv_line {fields} {
    join [lmap field $fields {
        expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
    }] ,
}

proc csv_fields {line} {
    set fields {}
    while {[regexp {^("(?:[^"]|"")*"|[^,]*)(,|$)(.*)$} $line -> field comma line]} {
        if {[string index $field 0] eq "\""} {
            set field [string map {\"\" \"} [string range $field 1 end-1]]
        }
        lappend fields $field
        if {$comma eq ""} break
    }
    return $fields
}

# Model against flat, per class, corner and check
proc compare_sessions {} {
    global classes corners
    set dir $::env(SLACK_DIR)
    set failures 0

    set slacks {}
    foreach mode [dict keys $classes] {
        foreach corner $corners {
            foreach analysis {model flat} {
                set name [file join $dir [session_name $analysis $mode $corner].csv]
                if {![file exists $name]} {
                    puts "check: FAIL lane_model $name is missing"
                    incr failures
                    continue
                }
                set file [open $name]
                set header [gets $file]
                if {$header ne "class,pin,check,slack_ps,startpoint,endpoint"} {
                    puts "check: FAIL lane_model $name has no slack header"
                    incr failures
                }
                set number 1
                while {[gets $file line] >= 0} {
                    incr number
                    set fields [csv_fields $line]
                    lassign $fields class pin check slack start end
                    if {[llength $fields] != 6 || $check ni {setup hold} || ($slack ne "" && ![string is double $slack])} {
                        puts "check: FAIL lane_model $name line $number unread: $line"
                        incr failures
                        continue
                    }
                    dict set slacks $mode $corner $class $check $pin $analysis [list $slack $start $end]
                }
                close $file
            }
        }
    }

    puts "\nWorst slack through the lane pins (ps), pins timed in the model and flat analyses"
    puts "and the largest difference of model minus flat slack on one pin (positive is optimistic)"
    puts [format "%-6s %-12s %-6s %-5s %-10s %9s %9s %8s  %s" \
        mode class corner check "pins" "model" "flat" "diff" "pin of the largest difference"]
    set judged {}
    dict for {mode mode_classes} $classes {
        foreach corner $corners {
            dict for {class definition} $mode_classes {
                foreach check {setup hold} {
                    set pins {}
                    if {[dict exists $slacks $mode $corner $class $check]} {
                        set pins [dict get $slacks $mode $corner $class $check]
                    }
                    set found {model 0 flat 0}
                    set worst {model {} flat {}}
                    set largest {}
                    set one_sided {}
                    dict for {pin analyses} $pins {
                        set values {}
                        foreach analysis {model flat} {
                            set slack ""
                            if {[dict exists $analyses $analysis]} {
                                set slack [lindex [dict get $analyses $analysis] 0]
                            }
                            if {$slack ne ""} {
                                dict incr found $analysis
                                if {[dict get $worst $analysis] eq "" || $slack < [dict get $worst $analysis]} {
                                    dict set worst $analysis $slack
                                }
                            }
                            lappend values $slack
                        }
                        lassign $values model flat
                        if {($model eq "") != ($flat eq "")} {
                            lappend one_sided $pin
                        } elseif {$model ne ""} {
                            set difference [expr {$model - $flat}]
                            if {$largest eq "" || $difference > [lindex $largest 0]} {
                                set largest [list $difference $pin]
                            }
                        }
                    }
                    set shown [lmap analysis {model flat} {
                        set value [dict get $worst $analysis]
                        expr {$value eq "" ? "none" : [format %+.1f $value]}
                    }]
                    lassign [expr {$largest eq "" ? {"" -} : $largest}] difference pin
                    puts [format "%-6s %-12s %-6s %-5s %-10s %9s %9s %8s  %s" $mode $class $corner $check \
                        "[dict get $found model]/[dict get $found flat]" {*}$shown \
                        [expr {$difference eq "" ? "-" : [format %+.1f $difference]}] $pin]
                    lappend judged [list $mode $class $corner $check [dict get $found model] [dict get $found flat] \
                        [dict get $worst flat] $difference $pin $one_sided]
                }
            }
        }
    }

    puts ""
    foreach row $judged {
        lassign $row mode class corner check model_paths flat_paths flat_worst difference pin one_sided
        set key "lane_model_${class}_[string tolower $corner]_$check"
        if {!$model_paths || !$flat_paths} {
            puts "check: FAIL $key no paths ($model_paths pins with a path in the model analysis, $flat_paths flat)"
            incr failures
            continue
        }
        if {[llength $one_sided]} {
            puts "check: FAIL $key [llength $one_sided] pins timed in one analysis only [lrange $one_sided 0 3]"
            incr failures
        }
        set limit $::env(TOLERANCE_[string toupper $check]_$corner)
        set passed [expr {$difference <= $limit}]
        puts [format "check: %-4s %s_optimism_ps %+.1f ps (%.1f) at %s" [expr {$passed ? "ok" : "FAIL"}] \
            $key $difference $limit $pin]
        incr failures [expr {!$passed}]
        set passed [expr {$flat_worst >= 0.0}]
        puts [format "check: %-4s %s_flat_ps %+.1f ps (0)" [expr {$passed ? "ok" : "FAIL"}] $key $flat_worst]
        incr failures [expr {!$passed}]
    }
    if {$failures} {
        puts "check: FAIL lane_model $failures failures"
    }
    return $failures
}

if {$analysis eq "compare"} {
    foreach name {SLACK_DIR TOLERANCE_SETUP_SS TOLERANCE_SETUP_FF TOLERANCE_HOLD_SS TOLERANCE_HOLD_FF} {
        if {![info exists ::env($name)]} {
            puts "check: FAIL lane_model $name is not set"
            exit 1
        }
        if {[string match TOLERANCE_* $name] && ![string is double -strict $::env($name)]} {
            puts "check: FAIL lane_model $name is '$::env($name)', not a number"
            exit 1
        }
    }
    exit [expr {[compare_sessions] > 0}]
}

# One timing session
set needed {MODE CORNER TOP_NETLIST TOP_SPEF SLACK_DIR}
lappend needed {*}[expr {$analysis eq "model" ? "LANE_LIB" : "LANE_NETLIST LANE_SPEF"}]
foreach name $needed {
    if {![info exists ::env($name)]} {
        puts "check: FAIL lane_model $name is not set"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set session [session_name $analysis $mode $corner]
if {$mode ni {func shift} || $corner ni $corners} {
    puts "check: FAIL $session mode $mode or corner $corner unknown (func or shift, SS or FF)"
    exit 1
}
set sdc constraints/ec_top.$mode.sdc
set files [list $sdc $::env(TOP_NETLIST) $::env(TOP_SPEF)]
if {$analysis eq "model"} {
    lappend files $::env(LANE_LIB)
} else {
    lappend files $::env(LANE_NETLIST) $::env(LANE_SPEF) flow/common/derates.tcl
}
foreach file $files {
    if {![file exists $file]} {
        puts "check: FAIL $session $file is missing"
        exit 1
    }
}
if {[info exists ::env(THREADS)]} {
    sta::set_thread_count $::env(THREADS)
}
set failures 0

# Views at one corner
# The clock gates' falling-edge arc loses its ENA + !ENA*SE condition in a
# copy of the flops' view, as in sign-off and flat timing. With SE held
# high in shift the timer would otherwise drop the unconditional arc and
# pass no rising edge through a gate.
suppress_msg 1212 1111
set views [file join $::env(SLACK_DIR) views $session]
file mkdir $views
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $corner $flavor] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set file [open $lib]
            set text [read $file]
            close $file
            set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                $text {\1} text]
            if {$gates != [regexp -all {clock_gating_integrated_cell} $text]} {
                puts "check: FAIL $session $gates gate arcs changed in [file tail $lib], one per clock gate expected"
                exit 1
            }
            set lib [file join $views [file tail $lib]]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty $lib
    }
}
foreach macro $kit_macros {
    read_liberty [kit_macro_liberty $macro]
}

# Lane model or lane netlist
# A view of the wrong corner is reported and still timed, so that the
# comparison shows what it does.
if {$analysis eq "model"} {
    read_liberty $::env(LANE_LIB)
    set library [get_name [get_libs -quiet ec_lane_*]]
    if {$library ne "ec_lane_$corner"} {
        puts "check: FAIL $session the lane view is library '$library', ec_lane_$corner expected"
        incr failures
    }
} else {
    read_verilog $::env(LANE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design ec_top

# Parasitics
# The lanes' parasitics must follow the top's. The timer then joins each
# boundary net from both files, and reading the top's file again later
# would leave the net with the top's part only (a lane output lost 23.5 fF
# of top wire that way). The top's SDC also sets a variable named lanes of
# its own.
read_spef $::env(TOP_SPEF)
set lane_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ec_lane" u_lane*] {get_full_name $cell}]]
if {[llength $lane_names] != 8} {
    puts "check: FAIL $session [llength $lane_names] lane instances, 8 expected"
    exit 1
}
set hierarchical [expr {$analysis eq "flat"}]
foreach lane $lane_names {
    if {[get_property [get_cells $lane] is_hierarchical] != $hierarchical} {
        puts "check: FAIL $session $lane is [expr {$hierarchical ? "a leaf cell" : "hierarchical"}] in the $analysis analysis"
        exit 1
    }
    if {$hierarchical} {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

# Every driver of a net with a load must be annotated. The extraction
# writes nothing for a net without loads (the lanes' unused register file
# read bits and the trees' dummy loads).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
            ![llength [get_ports -quiet -of_objects $net]]} continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    puts "check: FAIL $session [llength $unannotated] drivers without parasitics [lrange $unannotated 0 3]"
    exit 1
}

# Port budget references
# The SDC helper picks the register nearest the mean clock arrival. Run in
# sta, it counts the lane models and the SRAMs among the registers, which
# sign-off in openroad leaves out as blocks, and in flat timing it counts
# the lanes' own flops. Either moves the reference, and with it every port
# budget. So the model analysis leaves the macros out as sign-off does and
# writes its choice down, and flat timing counts from the same registers.
set references_file [file join $::env(SLACK_DIR) [session_name model $mode $corner].references]
if {$hierarchical} {
    if {![file exists $references_file]} {
        puts "check: FAIL $session $references_file is missing (the model analysis writes it)"
        exit 1
    }
    set file [open $references_file]
    set references [read $file]
    close $file
}
proc pin_references {command code result op} {
    if {[lindex $command end] ne "/opt/signoff/sdc.tcl"} return
    if {$::hierarchical} {
        proc ::at_mean_arrival {clock} {
            if {![dict exists $::references $clock]} {
                error "no reference register for $clock in $::references_file"
            }
            set name [dict get $::references $clock]
            set ::clock_arrival::chosen($clock,$name) [get_pins $name]
            return [list -clock $clock -reference_pin [get_pins $name]]
        }
    } else {
        proc ::clock_arrival::macros {} {
            return [list ec_lane {*}$::kit_macros]
        }
    }
}
trace add execution source leave pin_references

# Constraints
# In flat timing each lane's clk_upd gate gets its own generated clock, as
# in the lane's SDC. The SDC's multicycles on lane pins are left out there,
# because the lanes' own clk_sym registers launch and capture those paths
# one clk_sym period from the top's. Both netlists are finals with their
# trees, and without clock_tree_built the port budgets would count from
# the ideal clock edge.
set_cmd_units -time ps
set ::clock_tree_built 1

if {$hierarchical && $mode eq "func"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_upd_gate*]
    set upd_gates [get_pins -of_objects $gates -filter "direction == output && full_name =~ u_lane*"]
    if {[llength $upd_gates] != 8} {
        puts "check: FAIL $session [llength $upd_gates] clk_upd gates in the lanes, 8 expected"
        exit 1
    }
    create_generated_clock -name clk_upd -source [get_ports clk_mac] -edges {1 2 5} $upd_gates
    set_clock_uncertainty -setup 56 [get_clocks clk_upd]
    set_clock_uncertainty -hold 10 [get_clocks clk_upd]
}
if {$hierarchical} {
    set lane_pins {}
    foreach pin [get_pins -of_objects [get_cells $lane_names]] {
        dict set lane_pins [get_full_name $pin] 1
    }
    set lane_multicycles 0
    rename set_multicycle_path sdc_multicycle_path
    proc set_multicycle_path {args} {
        foreach key {-from -through -to} {
            set at [lsearch -exact $args $key]
            if {$at < 0} continue
            foreach object [lindex $args [expr {$at + 1}]] {
                if {[dict exists $::lane_pins [get_full_name $object]]} {
                    incr ::lane_multicycles
                    return
                }
            }
        }
        sdc_multicycle_path {*}$args
    }
    source $sdc
    rename set_multicycle_path {}
    rename sdc_multicycle_path set_multicycle_path
    puts "note: $session $lane_multicycles multicycles on lane pins left out"
    source flow/common/derates.tcl
    if {$mode eq "func" && [llength [get_property [get_clocks clk_sym] sources]] != 9} {
        puts "check: FAIL $session clk_sym on [llength [get_property [get_clocks clk_sym] sources]] gates, 9 expected"
        exit 1
    }
} else {
    source $sdc
}
set_propagated_clock [all_clocks]
trace remove execution source leave pin_references
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock reference
    dict set chosen $clock $reference
    puts "note: $session port budgets on $clock count from $reference"
}
if {!$hierarchical} {
    set file [open $references_file w]
    puts $file $chosen
    close $file
}

# Worst setup and hold through each lane pin
# A model's input is an endpoint with its own check, and a model's output
# is launched by its clock-to-output arc. In flat timing the path must
# cross the hierarchical pin from outside to inside, or the other way.
set slacks {}
set strays {}
dict for {class definition} [dict get $classes $mode] {
    lassign $definition direction patterns
    set pins {}
    foreach lane $lane_names {
        foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == $direction"] {
            set port [string range [get_full_name $pin] [string length $lane/] end]
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend pins $pin
                    break
                }
            }
        }
    }
    set timed 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set lane [lindex [split $name /] 0]
        set worst {}
        foreach path_end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            set inside [expr {$direction eq "input" ? $end : $start}]
            set outside [expr {$direction eq "input" ? $start : $end}]
            if {$hierarchical} {
                set crossed [expr {[string match $lane/* $inside] && ![string match $lane/* $outside]}]
            } elseif {$direction eq "input"} {
                set crossed [expr {$end eq $name}]
            } else {
                set crossed [expr {$start eq $name && [get_property $path_end startpoint_clock] ne "NULL"}]
            }
            if {!$crossed} {
                lappend strays "$check $start -> $end"
                continue
            }
            set slack [get_property $path_end slack]
            if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $start $end]
            }
        }
        if {[dict size $worst]} {
            incr timed
        }
        foreach check {setup hold} {
            set row [expr {[dict exists $worst $check] ? [dict get $worst $check] : {"" "" ""}}]
            lassign $row slack start end
            if {$slack ne ""} {
                set slack [format %.2f $slack]
            }
            lappend slacks [list $class $name $check $slack $start $end]
        }
    }
    puts "note: $session $class [llength $pins] lane pins found, $timed with a path"
}
if {[llength $strays]} {
    puts "check: FAIL $session [llength $strays] paths do not cross their lane pin, [lindex $strays 0]"
    incr failures
}

# Paths asked for by name, for diagnosis
if {[info exists ::env(REPORT_PINS)]} {
    foreach name $::env(REPORT_PINS) {
        report_checks -through [get_pins $name] -path_delay min_max -format full_clock_expanded \
            -fields {slew cap} -digits 2
    }
}

# The file is renamed into place at the end, so that a session which
# stops leaves none behind.
set slacks_file [file join $::env(SLACK_DIR) $session.csv]
set partial $slacks_file.partial
set csv [open $partial w]
puts $csv "class,pin,check,slack_ps,startpoint,endpoint"
foreach row $slacks {
    puts $csv [csv_line $row]
}
close $csv
file rename -force $partial $slacks_file
puts "note: $session [llength $slacks] rows in $slacks_file"
exit [expr {$failures > 0}]
