# ASAP7 views, shared by Yosys and OpenROAD

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# The first flavor gives flops, clock buffers and tie cells
set kit_flavors {L R}
set kit_main_flavor [lindex $kit_flavors 0]

# Liberty of one flavor at one corner (SS, TT or FF)
proc kit_liberty {corner flavor} {
    set dir $::kit_lib_dir
    set vt ${flavor}VT
    return [list \
        $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
}

# The SRAM macros have one typical view, used at every corner
set kit_macros {fakeregfile_64x64 fakeram7_256x32}

proc kit_macro_liberty {name} {
    return $::kit_lib_dir/$name.lib
}

proc kit_macro_lef {name} {
    return $::kit_dir/lef/$name.lef
}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

proc kit_cell_lef {flavor} {
    return $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# x1p and xp sizes are barred by the platform.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set kit_site asap7sc7p5t
set kit_row_height 0.27
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_R
