# Scan for the top's own flops, by odb, since scan_replace fails on ASAP7's SDFH

proc scan_swap_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavor] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# A flop fed straight from a port is a first stage for the crossing
# check, and a chain must not end on one
proc scan_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Snake through one column of flops: down its west half in bands, then up
# its east half, so that the chain starts and ends at the north edge
proc scan_order_column {flops band_height} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set bands {}
        foreach flop $part {
            lassign $flop inst x y
            dict lappend bands [expr {int($y / $band_height)}] $flop
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set band_keys [lreverse $band_keys]
        }
        set flip 0
        foreach key $band_keys {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Unloaded drivers back to the tie cell
proc scan_remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_remove_unloaded $input
    }
}

# Chains scan_in[first] to scan_out[first + count - 1], one column each.
# SDFH has QN alone, so every stage inverts. The order file lists each
# chain from scan_in to scan_out for the shift simulation.
proc scan_stitch {first count band_height report_file order_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    set report [open $report_file w]
    puts $report [format "%-6s %7s  %-44s %s" chain length first last]
    set order_list [open $order_file w]
    for {set column 0} {$column < $count} {incr column} {
        set chain [expr {$first + $column}]
        set from [expr {$column * $total / $count}]
        set to [expr {($column + 1) * $total / $count - 1}]
        set order [scan_order_column [lrange $flops $from $to] $band_height]

        # Keep a first stage away from the chain's end
        for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
            if {![scan_first_stage [lindex $order $last 0]]} {
                break
            }
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set input [$block findBTerm "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $previous
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            puts $order_list "$chain [$inst getName]"
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }

        # The RTL ties scan_out low, and the last flop drives it instead
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$port getNet]
        $port disconnect
        scan_remove_unloaded $tie_net
        $port connect $previous

        puts $report [format "%-6d %7d  %-44s %s" $chain [llength $order] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    close $report
    close $order_list
}
