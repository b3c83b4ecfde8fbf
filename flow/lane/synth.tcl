yosys -import
source flow/common/kit.tcl

set design ec_lane
set build build/$design
file mkdir $build/reports

# Cell and macro views as black boxes
set mapping_libs {}
foreach flavor $kit_flavors {
    foreach lib [kit_liberty SS $flavor] {
        read_liberty -lib $lib
        lappend mapping_libs $lib
    }
}
read_liberty -lib [kit_macro_liberty fakeregfile_64x64]

# RTL
read_slang --top $design --ignore-assertions {*}$::env(LANE_RTL)
hierarchy -check -top $design

# Generic synthesis, flattened
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops are named after their registers before mapping, so that the
# netlist can be matched to the RTL register by register.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lindex [kit_liberty SS $kit_main_flavor] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}
abc -D 937.5 {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$kit_main_flavor H -locell TIELOx1_ASAP7_75t_$kit_main_flavor L
insbuf -buf BUFx2_ASAP7_75t_$kit_main_flavor A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Cell counts
set stat_text [tee -q -s result.string stat {*}$liberty_args -liberty [kit_macro_liberty fakeregfile_64x64]]
set report [open $build/reports/synth_stat.txt w]
puts $report $stat_text
set flavor_count [dict create L 0 R 0 SL 0]
set cell_total 0
foreach line [split $stat_text \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell flavor] ||
        [regexp {^\s*(\d+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell flavor]} {
        dict incr flavor_count $flavor $count
        incr cell_total $count
    }
}
puts $report "Standard cells by flavor"
dict for {flavor count} $flavor_count {
    puts $report [format "  %-3s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / max(1, $cell_total)}]]
}
puts $report [format "  all %7d" $cell_total]
close $report
puts "synth: $cell_total standard cells, SLVT [dict get $flavor_count SL]"
