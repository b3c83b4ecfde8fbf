# New cells of the ECO under free routing tracks
#
# A new cell's pins reach the routing through M2 and M3 over the cell. The
# patch first places each new cell at the mean of the cells it connects
# to, where other nets' wires may take those tracks, and the detailed
# router must then move them. eco_access_place moves each new cell, the
# most covered first, to the free stretch of a row within a radius (in um,
# as the sum of the x and y distances) where other nets' M2 and M3 wires
# cover the least of the cell's box, the nearer stretch on a tie, and only
# where that cover is less by a tenth of the box. Nets in skip (the
# changed nets, whose wires go) do not count. The result is the number of
# cells moved; the caller checks the placement.

proc eco_access_index {block skip row_height} {
    set index {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [[$path_shape cget -layer] getName] ni {M2 M3}} continue
                set y1 [$shape yMin]
                set y2 [$shape yMax]
                for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
                    dict lappend index $row [list [$shape xMin] $y1 [$shape xMax] $y2]
                }
            }
        }
    }
    return $index
}

# The share of the box that the indexed wires cover
proc eco_access_cover {index row_height x1 y1 x2 y2} {
    set covered 0
    set seen {}
    for {set row [expr {$y1 / $row_height}]} {$row <= ($y2 - 1) / $row_height} {incr row} {
        if {![dict exists $index $row]} continue
        foreach box [dict get $index $row] {
            if {[dict exists $seen $box]} continue
            lassign $box sx1 sy1 sx2 sy2
            set ox [expr {min($x2, $sx2) - max($x1, $sx1)}]
            set oy [expr {min($y2, $sy2) - max($y1, $sy1)}]
            if {$ox > 0 && $oy > 0} {
                incr covered [expr {$ox * $oy}]
                dict set seen $box 1
            }
        }
    }
    return [expr {double($covered) / (($x2 - $x1) * ($y2 - $y1))}]
}

proc eco_access_place {block cells skip radius_um} {
    set first_row [lindex [$block getRows] 0]
    set site [$first_row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set radius [expr {round($radius_um * [$block getDbUnitsPerMicron])}]
    set index [eco_access_index $block $skip $row_height]

    # rows by index: spans and orientation; cells by row: occupied spans
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] - [$box yMin] != $row_height || [$row getSite] ne $site} {
            error "eco: row [$row getName] is not one site high"
        }
        dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set moving {}
    foreach cell $cells {
        dict set moving [$cell getName] 1
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
            dict lappend taken $row [list [$box xMin] [$box xMax]]
        }
    }
    foreach cell $cells {
        set box [$cell getBBox]
        dict lappend taken [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$cell getName]]
    }

    # the most covered cells choose first
    set order {}
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box yMax] - [$box yMin] != $row_height} {
            error "eco: new cell [$cell getName] is not one row high"
        }
        lappend order [list [eco_access_cover $index $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $cell]
    }
    set moved 0
    foreach item [lsort -real -decreasing -index 0 $order] {
        lassign $item cover cell
        set box [$cell getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set x0 [$box xMin]
        set row0 [expr {[$box yMin] / $row_height}]
        set best [list $cover 0 $x0 $row0]
        set reach [expr {$radius / $row_height}]
        for {set row [expr {$row0 - $reach}]} {$row <= $row0 + $reach} {incr row} {
            if {![dict exists $rows $row]} continue
            set dy [expr {abs($row - $row0) * $row_height}]
            set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
            foreach span [dict get $rows $row] {
                lassign $span row_x1 row_x2
                # candidate origins on the site grid of the row
                set from [expr {max($row_x1, $x0 - ($radius - $dy))}]
                set from [expr {$row_x1 + (($from - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
                for {set x $from} {$x + $width <= $row_x2 && $x <= $x0 + ($radius - $dy)} {incr x $site_width} {
                    set free 1
                    foreach other $spans {
                        lassign $other a z owner
                        if {$owner eq [$cell getName]} continue
                        if {$a < $x + $width && $z > $x} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} continue
                    set distance [expr {abs($x - $x0) + $dy}]
                    set here [eco_access_cover $index $row_height $x [expr {$row * $row_height}] \
                        [expr {$x + $width}] [expr {($row + 1) * $row_height}]]
                    lassign $best best_cover best_distance
                    if {$here < $best_cover - 1e-9 || ($here == $best_cover && $distance < $best_distance)} {
                        set best [list $here $distance $x $row]
                    }
                }
            }
        }
        lassign $best best_cover best_distance x row
        if {$best_cover > $cover - 0.1} continue
        # leave the old span, take the new one
        set old_spans {}
        foreach other [dict get $taken $row0] {
            if {[lindex $other 2] ne [$cell getName]} {
                lappend old_spans $other
            }
        }
        dict set taken $row0 $old_spans
        dict lappend taken $row [list $x [expr {$x + $width}] [$cell getName]]
        set orient {}
        foreach span [dict get $rows $row] {
            lassign $span row_x1 row_x2 row_orient
            if {$x >= $row_x1 && $x + $width <= $row_x2} {
                set orient $row_orient
            }
        }
        $cell setOrient $orient
        $cell setLocation $x [expr {$row * $row_height}]
        incr moved
        puts [format "eco: %s moved %.3f um, M2 and M3 cover %.2f to %.2f" [$cell getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $cover $best_cover]
    }
    return $moved
}
