# Writes every placed instance's box (um), name, master and orientation, and every signal net, for scripts/layout_png.py
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

# Instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match -nocase "*FILL*" $master_name] || [string match -nocase "*DECAP*" $master_name]} {
        set kind fill
    } elseif {[string match -nocase "TAPCELL*" $master_name]} {
        set kind tap
    }
    set box [$inst getBBox]
    puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName] $master_name [$inst getOrient]"
}

# Signal and clock nets: type, driver (- for a port), then loads
foreach net [$block getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set driver -
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        } else {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {[llength $loads] > 0} {
        puts $out "net [$net getName] $type $driver [join $loads]"
    }
}
close $out
