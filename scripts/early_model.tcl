# Early timing model from a late one written by write_timing_model

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

proc write_text {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

# The early model is the late one with every clock-to-output table
# replaced by the min arrival and slew measured in this session at each
# load of the table. The constraints stay as they are, since
# write_timing_model already forms hold from the early data and the late
# clock.
proc write_early_model {late_text library early_file} {
    set template [lindex [regexp -inline {lu_table_template\(template_1\) \{[^\}]*\}} $late_text] 0]
    set loads {}
    if {[regexp {index_1\("([^"]+)"\)} $template -> index]} {
        set loads [split [string map {" " ""} $index] ,]
    }
    if {![llength $loads]} {
        error "early model: no load index in the late model of $library"
    }

    # Min arrival and slew at every load
    set outputs {}
    foreach port [all_outputs] {
        lappend outputs [get_name $port]
    }
    set_output_delay 0 -clock clk_mac [all_outputs]
    set early {}
    foreach load $loads {
        set_load $load [all_outputs]
        foreach port $outputs {
            foreach rf {rise fall} {
                set path_end [lindex [find_timing_paths -${rf}_to [get_ports $port] -path_delay min] 0]
                if {$path_end eq ""} continue
                set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                set slew [get_property [get_ports $port] slew_min_$rf]
                dict lappend early [list $port cell_$rf] [format %.5f $arrival]
                dict lappend early [list $port ${rf}_transition] [format %.5f $slew]
            }
        }
    }
    set_load 0 [all_outputs]
    unset_output_delay [all_outputs]

    # Output tables of the late model replaced
    set lines {}
    set pin_name ""
    set edge_arc 0
    set table ""
    set replaced 0
    foreach line [split $late_text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin_name $name
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set edge_arc 0
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set edge_arc 1
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {$edge_arc && $table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
            set key [list $pin_name $table]
            if {![dict exists $early $key] || [llength [dict get $early $key]] != [llength $loads]} {
                error "early model: no early $table of $pin_name"
            }
            set line "${indent}values(\"[join [dict get $early $key] ,]\");"
            set table ""
            incr replaced
        }
        lappend lines $line
    }
    if {!$replaced || $replaced != [dict size $early]} {
        error "early model: $replaced early tables written of [dict size $early] measured"
    }
    set early_text [join $lines "\n"]
    if {![regsub {library \(\w+\)} $early_text "library ($library)" early_text]} {
        error "early model: no library name in the late model of $library"
    }
    write_text $early_file $early_text
    puts "views: early clock-to-output of [expr {[dict size $early] / 4}] outputs at [llength $loads] loads"
}
