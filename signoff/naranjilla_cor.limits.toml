# Naranjilla-COR sign-off limits, from the specification's targets.
# Timing targets hold at the slow corner (1.08 V, 125 C); hold is checked at the fast corner too.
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
max_delay_ns = 8.0                 # every crossing and asynchronous input within one clk_smp period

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
period_ns = 8.0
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
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "shot_trig"                 # shot trigger, west edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ret_*"                     # 64-bit valid/ready return stream, east edge
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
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
# One shot per 1,100 cycles sustained on all four channels at two lags per cycle (LAGS = 2,
# set at the first synthesis and frozen), from the bench's FIGURE shot_cycles line.
[[goal]]
figure = "bench_shot_cycles"
max = 1100

# Outline at RTL freeze: 62% starting utilization of the frozen netlist's scan cells
# (1.801 mm2 synthesized) with the 16 SRAMs and their halos gives a core of
# 2,800.80 x 1,867.32 um and a die of 2,820.96 x 1,890.00 um (5,331,614 um2).
# The bounds allow for row and site rounding only.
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
