# Every routed wire and via shape of a database inside a box, one a line:
# net, layer (the via's name for a via), box in um. For the picture of
# the top ECO's jog (scripts/eco_jog_png.py). LAYOUT_DB, BOX (x0 y0 x1 y1
# in um) and SHAPES (the output file) come from the caller.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [lmap value $::env(BOX) {expr {round($value * $micron)}}] x0 y0 x1 y1
set out [open $::env(SHAPES) w]
set count 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
                continue
            }
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$path_shape cget -layer] getName]}]
            puts $out [format "%s %s %.3f %.3f %.3f %.3f" [string map {\\ {}} [$net getName]] $layer \
                [expr {[$shape xMin] / double($micron)}] [expr {[$shape yMin] / double($micron)}] \
                [expr {[$shape xMax] / double($micron)}] [expr {[$shape yMax] / double($micron)}]]
            incr count
        }
    }
}
close $out
if {$count == 0} {
    error "eco wire dump: no shape in the box $::env(BOX) um of $::env(LAYOUT_DB)"
}
puts "eco wire dump: $count shapes"
