# The 150 MHz grade: shift runs at 25 MHz as in the 125 MHz block, with the grade's port budgets.
# CLOCKS
# The tester shifts every domain at 25 MHz.
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name pclk -period 40.0 [get_ports pclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Scan mode opens the channel clock gates through their test enable. scan_en stays free, so
# that both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] naranjilla_cor.sdc]

# SCAN PORTS
set tester [at_mean_arrival clk_smp]
set_input_delay {*}$tester -max 20.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$tester -max 20.0 [get_ports scan_out*]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out*]
