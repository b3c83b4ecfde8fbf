# ec_lane functional mode, in ps and fF

# clk_mac
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_clock_uncertainty -setup 28 [get_clocks clk_mac]
set_clock_uncertainty -hold 10 [get_clocks clk_mac]

# Divided clocks
# clk_upd is the output of the divider's clock gate that passes one clk_mac
# edge in two. Its edges are clk_mac edges, so its crossings are synchronous.
create_generated_clock -name clk_upd -source [get_ports clk_mac] -edges {1 2 5} \
    [get_pins *u_clocks*u_upd_gate*/GCLK]
# clk_sym is the output of the gate that passes one clk_mac edge in four
create_generated_clock -name clk_sym -source [get_ports clk_mac] -edges {1 2 9} \
    [get_pins *u_clocks*u_sym_gate*/GCLK]
set_clock_uncertainty -setup 56 [get_clocks clk_upd]
set_clock_uncertainty -hold 10 [get_clocks clk_upd]
set_clock_uncertainty -setup 112 [get_clocks clk_sym]
set_clock_uncertainty -hold 10 [get_clocks clk_sym]

# Test controls
# In function the clock gates follow their own enables
set_case_analysis 0 [get_ports test_mode]
# and every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
source [file join [file dirname [info script]] .. flow common derates.tcl]

# Drivers and loads
# Every lane port is a register or a repeater of the top. A BUFx2 drives
# each input and a BUFx4 the clock. An output sees about 50 um of wire
# (9 fF) and a register or repeater input (1 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_mac]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# Both ends of a lane port are registers. The top's wire keeps 60% of the
# period and the lane uses the rest.
source /opt/signoff/sdc.tcl

set sym_outside [at_mean_arrival clk_sym]
set sym_inputs [get_ports {word_valid rx_sample[*] tx_symbol[*] cfg_* load_*}]
set sym_outputs [get_ports {out_valid out_sample[*] sts_* save_*}]
set_input_delay {*}$sym_outside -max 2250 $sym_inputs
set_input_delay {*}$sym_outside -min 0 $sym_inputs
set_output_delay {*}$sym_outside -max 2250 $sym_outputs
set_output_delay {*}$sym_outside -min 0 $sym_outputs

# The scan ports carry data only in shift, and get the clk_mac budget
# here so that no port is left untimed.
set mac_outside [at_mean_arrival clk_mac]
set mac_inputs [get_ports {rst_n sync_pulse scan_in[*]}]
set_input_delay {*}$mac_outside -max 562.5 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max 562.5 [get_ports scan_out[*]]
set_output_delay {*}$mac_outside -min 0 [get_ports scan_out[*]]
