# Writes every placed instance's box (um) and name, for scripts/layout_png.py
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Fill, decap and tap cells cover every row and would hide the units
foreach inst [$block getInsts] {
    if {[string match -nocase "*FILL*" [[$inst getMaster] getName]] ||
        [string match -nocase "*DECAP*" [[$inst getMaster] getName]] ||
        [string match -nocase "TAPCELL*" [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    }
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]"
}
close $out
