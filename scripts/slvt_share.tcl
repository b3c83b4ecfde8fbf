# SLVT share of one level's standard cells

set source $::env(CHECK_DESIGN)
if {![file exists $source]} {
    puts "check: FAIL slvt_share $source is missing"
    exit 1
}

# Cell names of the level's own standard cells
# Taps and fill are left out, as in the placement report. Macros and
# hardened lanes count at their own level.
set names {}
if {[file extension $source] eq ".odb"} {
    read_db $source
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH CORE_ANTENNACELL}} {
            lappend names [$master getName]
        }
    }
} else {
    set file [open $source]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $text] {
        if {![string match TAPCELL* $name] && ![string match FILLER* $name]} {
            lappend names $name
        }
    }
}

set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach name $names {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown $name
    }
}
set total [llength $names]
if {!$total || [llength $unknown]} {
    puts "check: FAIL slvt_share $total cells read, [llength $unknown] of no known flavor [lrange $unknown 0 3]"
    exit 1
}

dict for {flavor count} $counts {
    puts [format "%-3s %8d  %5.1f %%" $flavor $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set design [file rootname [file tail [file dirname $source]]]
set passed [expr {$share <= 32.0}]
puts [format "check: %-4s slvt_share_%s %.1f%% of %d cells (32.0)" \
    [expr {$passed ? "ok" : "FAIL"}] $design $share $total]
exit [expr {!$passed}]
