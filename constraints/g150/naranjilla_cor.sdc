# The 150 MHz grade: clk_smp at 6.667 ns. Its port budgets keep their share of the period and
# every crossing is bounded to one clk_smp period of the grade; all else is as in the 125 MHz
# block's constraints.

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the port's registers.
source /opt/signoff/sdc.tcl

# clk_smp: samples, trigger and return stream, at the 125 MHz block's shares of the period
# (45%, 40% and 55%)
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -max 3.0 [get_ports adc_ch*]
set_input_delay {*}$sample_clock -min 0.0 [get_ports adc_ch*]
set_input_delay {*}$sample_clock -max 2.667 [get_ports shot_trig]
set_input_delay {*}$sample_clock -min 0.0 [get_ports shot_trig]
set_input_delay {*}$sample_clock -max 3.667 [get_ports ret_ready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports ret_ready]
set_output_delay {*}$sample_clock -max 3.667 [get_ports {ret_data* ret_valid}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {ret_data* ret_valid}]

# pclk: APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set bus_clock [at_mean_arrival pclk]
set_input_delay {*}$bus_clock -max 8.0 $apb_inputs
set_input_delay {*}$bus_clock -min 0.0 $apb_inputs
set_output_delay {*}$bus_clock -max 8.0 $apb_outputs
set_output_delay {*}$bus_clock -min 0.0 $apb_outputs

# tck: TAP
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 20.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_clock -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0.0 [get_ports tap_tdo]

# ASYNCHRONOUS RESETS
# Each reset gets a zero delay on the clock it is released into, only so that the timer starts
# paths at the port. The bound below takes the place of a budget.
set_input_delay 0.0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set async_resets [get_ports {rst_smp_n presetn trst_n}]
# rst_smp_n enters a two-flop synchronizer, presetn the clears of rst_sync and trst_n those of
# the TAP. None is driven in step with a clock, so each is bounded to one clk_smp period.
set_max_delay 6.667 -ignore_clock_latency -from $async_resets
# The same reset paths have no hold check, since their release is synchronized or asynchronous.
set_false_path -hold -from $async_resets

# CLOCK DOMAIN CROSSINGS
# Each crossing starts at a register of the launching domain, lockup latches included. Ports
# timed against a clock are left out, so that the scan ports keep their budgets and their hold
# checks in every domain that they reach.
set smp_registers [all_registers -clock clk_smp]
set bus_registers [all_registers -clock pclk]
set tap_registers [all_registers -clock tck]
# APB requests and TAP BIST starts enter clk_smp as toggles through synchronizers, and the
# address, data and start bit that a toggle qualifies are held until it is seen. Bounded to one
# clk_smp period, latency aside.
set_max_delay 6.667 -ignore_clock_latency -from [concat $bus_registers $tap_registers] -to [get_clocks clk_smp]
# The same crossings into clk_smp have no hold check, since the capture clock is asynchronous.
set_false_path -hold -from [concat $bus_registers $tap_registers] -to [get_clocks clk_smp]
# Acknowledges, BIST event toggles and the clk_smp reset state enter pclk through synchronizers,
# and the read data that an acknowledge qualifies is held until it is taken. Bounded to one
# clk_smp period, latency aside.
set_max_delay 6.667 -ignore_clock_latency -from $smp_registers -to [get_clocks pclk]
# The same crossings into pclk have no hold check, since the capture clock is asynchronous.
set_false_path -hold -from $smp_registers -to [get_clocks pclk]
# Each BIST status bit enters tck through a synchronizer of its own. Bounded to one clk_smp
# period, latency aside.
set_max_delay 6.667 -ignore_clock_latency -from $smp_registers -to [get_clocks tck]
# The same crossings into tck have no hold check, since the capture clock is asynchronous.
set_false_path -hold -from $smp_registers -to [get_clocks tck]

# DESIGN RULES
set_max_fanout 8 [current_design]
