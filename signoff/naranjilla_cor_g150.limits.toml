# Naranjilla-COR sign-off limits of the 150 MHz grade (clk_smp for a 600 MS/s ADC), from the
# specification's targets. Function, pins, outline, supply taps and every target other than the
# clk_smp period and the budgets that follow it are those of the 125 MHz block.
# Timing targets hold at the slow corner (1.08 V, 125 C); hold is checked at the fast corner too.
# The clk_smp port budgets keep their share of the period: 45% on samples, 40% on the trigger and
# 55% on returns, as 3.6, 3.2 and 4.4 ns are of 8 ns.
# Targets that this configuration cannot state are measured by the project's own scripts:
#   static IR drop at most 2% of 1.2 V per rail at 1.25 times peak power (ir_drop_pct below is 2.0 / 1.25)
#   supply straps and vias at 1.25 times peak current within half the LEF DCCURRENTDENSITY limit
#   clock trunks from clk_smp to the four channel clock gates at twice minimum width
#   standard-cell power with no shots at most 15% of standard-cell power at full load
#   starting utilization 62%, outline 1.5:1 (east to west), pin sides, supply taps
#   (five VDD and five VSS on TopMetal2, three of each on the north edge, two on the south)
#   the sign-off load is the larger of a memory BIST session and all channels on back-to-back shots
#   with saturating echoes; IR and EM are reported for both loads

kind = "block"
kit = "ihp-sg13g2"
cells = 220000                     # twice the planned 110,000 placed cells, as a ceiling for synthesis

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.667               # every crossing and asynchronous input within one clk_smp period

# CLOCKS
# Scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "mbist"]
period_ns = 6.667                  # 150 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "adc_*"                     # four 8-bit samples per channel per clk_smp cycle, west edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "shot_trig"                 # shot trigger, west edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.667]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ret_*"                     # 64-bit valid/ready return stream, east edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.667]
output_ns = [0.0, 3.667]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"                     # APB slave on pclk, north edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tap_*"                     # IEEE 1149.1 TMS, TDI and TDO on tck, south edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"                    # scan enable, mode and chains, south edge
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
# One shot per 1,100 clk_smp cycles sustained on all four channels at two lags per cycle, from the
# bench's FIGURE shot_cycles line, as in the 125 MHz block.
[[goal]]
figure = "bench_shot_cycles"
max = 1100

# The 125 MHz block's outline, so that the grade takes its place in the chip unchanged.
[[goal]]
figure = "die_area_um2"
min = 5225000
max = 5340000

# 1.5:1, long east to west.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52
