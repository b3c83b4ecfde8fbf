# Signals that differ between the released and the patched RTL (yosys -c)

yosys -import
source flow/common/kit.tcl

set top $::env(TOP)
foreach {name files} [list gold $::env(OLD_RTL) gate $::env(NEW_RTL)] {
    yosys design -reset
    foreach flavor $kit_flavors {
        foreach lib [kit_liberty SS $flavor] {
            read_liberty -lib $lib
        }
    }
    foreach macro $kit_macros {
        read_liberty -lib [kit_macro_liberty $macro]
    }
    if {[info exists ::env(BLACKBOX_LIB)]} {
        read_liberty -lib $::env(BLACKBOX_LIB)
    }
    read_slang --top $top --ignore-assertions {*}$files
    yosys hierarchy -check -top $top
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys memory
    yosys async2sync
    yosys opt_clean
    yosys rename $top $name
    yosys design -stash $name
}

# Equivalence point by point
# Both designs keep the RTL's structure and names, so every unchanged
# signal is proven at once against its twin, and only the patched logic
# stays unproven.
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -undef
set status [yosys tee -q -s result.string equiv_status]
set unproven {}
foreach line [split $status \n] {
    if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold (\[\d+\])?} $line -> wire bit]} {
        dict set unproven "$wire$bit" 1
    }
}
if {![regexp {Found (\d+) \$equiv cells} $status -> points] || $points == 0} {
    error "eco changed: no equivalence point found"
}
set file [open $::env(UNPROVEN) w]
puts $file [join [dict keys $unproven] \n]
close $file
puts "eco changed: [dict size $unproven] of $points signal bits unproven"

# Patched design for the fan-out search
yosys design -load gate
yosys rename gate $top
yosys write_json $::env(RTL_JSON)
