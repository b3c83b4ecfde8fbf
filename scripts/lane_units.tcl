# Units of the lane's registers and logic, read from the RTL with its hierarchy, for scripts/layout_png.py
yosys -import
source flow/common/kit.tcl

# Cell and macro views as black boxes
foreach flavor $kit_flavors {
    foreach lib [kit_liberty SS $flavor] {
        read_liberty -lib $lib
    }
}
read_liberty -lib [kit_macro_liberty fakeregfile_64x64]

# RTL, keeping the hierarchy that synthesis flattens
read_slang --top ec_lane --ignore-assertions --keep-hierarchy {*}$::env(LANE_RTL)
hierarchy -check -top ec_lane

# Coarse steps of synth, so that registers and memories end as flops
synth -top ec_lane -run begin:fine
memory_map
opt -full

set table $::env(LANE_UNITS)
write_json $table.json
puts [exec python3 [file dirname [info script]]/lane_units.py $table.json $table]
