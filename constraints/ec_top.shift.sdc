# ec_top scan shift (ps, fF)

# scan_clk
# The tester drives clk_mac. test_mode opens every clock gate, so the
# divided clocks are scan_clk itself and need no definition of their own.
create_clock -name scan_clk -period 10000 [get_ports clk_mac]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Shift opens the clock gates and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The backup SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_mac]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# Port budgets
# The tester keeps 60% of the scan_clk period on its side. Ports other
# than the chains carry no data in shift, but are timed the same way so
# that none is left untimed.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {west_* cfg_in_data* cfg_in_valid cfg_out_ready sync_pulse scan_in*}]
set_input_delay {*}$scan_outside -max 6000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 6000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Reset
# rst_n asserts asynchronously and is released through the two-flop
# synchronizer, as in function. Its wire is held to the same bound, one
# clk_mac cycle, and the input delay only gives the pin an arrival.
set_input_delay -clock scan_clk 0 [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized, so a hold check on the pin is meaningless.
set_false_path -hold -from [get_ports rst_n]
