# Netlist and estimated parasitics of one placed level, for flat timing

source flow/common/kit.tcl

suppress_message STA 1212
suppress_message STA 1111
foreach flavor $kit_flavors {
    foreach lib [kit_liberty SS $flavor] {
        read_liberty $lib
    }
}
foreach macro $kit_macros {
    read_liberty [kit_macro_liberty $macro]
}
if {[info exists ::env(LANE_LIB)]} {
    read_liberty $::env(LANE_LIB)
}
read_db $::env(DATABASE)

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
