# ec_top function mode (ps, fF)

# clk_mac
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_clock_uncertainty -setup 28 [get_clocks clk_mac]
set_clock_uncertainty -hold 10 [get_clocks clk_mac]

# clk_sym
# Defined on the output of the top's divider gate, which passes one clk_mac
# pulse in four. The lanes make their own clk_sym from clk_mac with the same
# counter, and their views time it against their clk_mac pin.
set sym_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_sym_gate*]
create_generated_clock -name clk_sym -source [get_ports clk_mac] -edges {1 2 9} \
    [get_pins -of_objects $sym_gate -filter "direction == output"]
set_clock_uncertainty -setup 112 [get_clocks clk_sym]
set_clock_uncertainty -hold 10 [get_clocks clk_sym]

# The top's clk_upd gate has no load, so there is no clk_upd at this level

# Test controls
# test_mode and scan_en are held low in function. In shift they are high,
# which the shift mode covers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The backup SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
# Each neighbour drives a port through a BUFx4 and takes an output on about
# 40 um of wire (7 fF) and one gate input. The PLL's clock buffer is taken
# as a BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_mac]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival clk_sym]
set mac_outside [at_mean_arrival clk_mac]

# West: receive and transmit words from the AFE
set_input_delay {*}$sym_outside -max 1500 [get_ports west_*]
set_input_delay {*}$sym_outside -min 0 [get_ports west_*]

# East: cancelled words to the equalizer
set_output_delay {*}$sym_outside -max 1900 [get_ports east_*]
set_output_delay {*}$sym_outside -min 0 [get_ports east_*]

# North: configuration stream
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$sym_outside -max 2000 $cfg_inputs
set_input_delay {*}$sym_outside -min 0 $cfg_inputs
set_output_delay {*}$sym_outside -max 2000 $cfg_outputs
set_output_delay {*}$sym_outside -min 0 $cfg_outputs

# North: sync pulse
set_input_delay {*}$mac_outside -max 400 [get_ports sync_pulse]
set_input_delay {*}$mac_outside -min 0 [get_ports sync_pulse]

# Test ports
# The chains carry data only in shift, and are timed on clk_mac here so
# that no port is left untimed. The south lanes' chains cross the whole
# block to the north edge, so the chip keeps most of the period.
set_input_delay {*}$mac_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$mac_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$mac_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$mac_outside -min 0 [get_ports scan_out*]

# Reset
# rst_n asserts asynchronously and is released through the two-flop
# synchronizer. Its wire to the synchronizer is bounded to one clk_mac
# cycle so that both stages clear in the same cycle. The input delay only
# gives the pin an arrival, and the bound replaces its setup check.
set_input_delay -clock clk_mac 0 [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized on clk_mac, so a hold check on the pin is
# meaningless.
set_false_path -hold -from [get_ports rst_n]

# Top to lane on clk_sym
# A lane captures these pins on its own clk_sym, but its view times them
# against its clk_mac pin. Every clk_sym edge of the top is also a clk_sym
# edge of each lane, because all nine dividers leave reset and realign on
# the same clk_mac edge (simulated in tests/divider_phase). So the capture
# is four clk_mac cycles after launch for setup, and at launch for hold.
set lanes [get_cells -filter "ref_name == ec_lane" *]
set lane_sym_inputs [get_pins -of_objects $lanes -filter "direction == input && \
    (name =~ cfg_* || name =~ load_* || name =~ word_valid || name =~ rx_sample* || name =~ tx_symbol*)"]
set_multicycle_path -setup 4 -end -from [get_clocks clk_sym] -to $lane_sym_inputs
set_multicycle_path -hold 3 -end -from [get_clocks clk_sym] -to $lane_sym_inputs

# Lane to top on clk_sym
# The lane launches these on its clk_sym, and its view shows them launched
# by clk_mac. The same divider alignment puts the launch four clk_mac
# cycles before the top's capture edge.
set lane_sym_outputs [get_pins -of_objects $lanes -filter "direction == output && \
    (name =~ save_* || name =~ sts_* || name =~ out_*)"]
set_multicycle_path -setup 4 -start -through $lane_sym_outputs -to [get_clocks clk_sym]
set_multicycle_path -hold 3 -start -through $lane_sym_outputs -to [get_clocks clk_sym]
