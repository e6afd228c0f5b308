# The 150 MHz grade (clk_smp at 6.667 ns).
# CLOCKS
create_clock -name clk_smp -period 6.667 [get_ports clk_smp]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Scan and the test enable of the channel clock gates are off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] naranjilla_cor.sdc]

# SCAN PORTS
# The chains are idle in this mode and the chip holds scan_in still. The scan ports keep half a
# clk_smp period each way, so that their paths stay timed.
set tester [at_mean_arrival clk_smp]
set_input_delay {*}$tester -max 3.333 [get_ports scan_in*]
set_input_delay {*}$tester -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tester -max 3.333 [get_ports scan_out*]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out*]
