# ec_lane scan shift, in ps and fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk_mac]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# In shift both clock gates are open
set_case_analysis 1 [get_ports test_mode]
# and every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
source [file join [file dirname [info script]] .. flow common derates.tcl]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_mac]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# The tester's side keeps 60% of the scan_clk period, as the top does for
# the functional ports. Ports other than the chains carry no data in shift
# but are timed the same way so that none is left untimed.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rst_n sync_pulse word_valid rx_sample[*] tx_symbol[*] cfg_* load_* scan_in[*]}]
set_input_delay {*}$scan_outside -max 6000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 6000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
