# LVT masters for the patch's own cells on the routed top
#
# The third layout run missed function setup at SS by 11.5 ps into the top
# divider's clock-gate enable, through two RVT cells of the patch. Every
# RVT cell that the patch placed takes its LVT twin, which has the same
# footprint and pins, so no wire changes. The step runs again on its own
# output without effect.

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match eco_round_* $name] || ![string match *_ASAP7_75t_R $master]} continue
    set twin [$db findMaster [string range $master 0 end-1]L]
    if {$twin eq "NULL"} {
        error "eco swap: no LVT twin of $master for $name"
    }
    $inst swapMaster $twin
    incr swapped
}
puts "eco swap: $swapped cells of the patch swapped to LVT"
write_db $::env(ECO_DB)
