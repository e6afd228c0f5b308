# THE 150 MHZ GRADE (RELEASE 1.4)
# clk_smp at 6.667 ns for a 600 MS/s ADC. Settings that differ from the 125 MHz block's, sourced
# by flow/settings.tcl after its own (make RELEASE=1.4). The specification's section on the grade
# gives the reasons.
set constraints_dir $repo_dir/constraints/g150
set flow_sdc $constraints_dir/func.sdc

# FLOORPLAN
# The outline of release 1.3 (core 2,801.28 x 1,867.32 um in a die of 2,821.44 x 1,890.00 um), so
# that the grade takes the 125 MHz block's place in the chip.
set core_size {2801.28 1867.32}
# The bands and the merger's box of release 1.3, which place the west and east pins.
set band_held {north 22.68 channel0 189.00 channel3 189.00 south 22.68}
set merger_held 275.94

# Each SRAM row opens the channel block after the coefficient SRAM, and the background SRAM
# stands east of it with an east block of 120 um before the east column. Each channel's band is
# cut into unit boxes in data-flow order at the regions' density (specification, 150 MHz grade).
set block_after u_coef
set east_block_keep 120.0
set unit_density 0.77
set region_utilization_max 0.85    ;# bands at most 85% after placement (the grade's aim)
# The correlator's and the back end's boxes run along the coefficient and background SRAMs' pin
# edges, so the pin-edge strips are hardened for the first legalization too.
set harden_pin_strips 1

# CLOCK TREE
# Useful skew on the SRAM read paths (the 2P and window SRAMs' clock to data out is 6.94 and 6.74 ns
# at the slow corner): the SRAMs' clocks leave the gated tree three levels above their leaves
# through a buffer of their own, and the window and background data-out flops take their clock
# through one delay cell a leaf.
# The setup repair after the tree placed every cell again on the crowded die, with the channel
# regions lifted, and took 2 to 6% of each channel's cells out of its region (g150-2).
set cts_repair_options -skip_placing_again
set capture_clock_late {
    {^u_ch[0-3][./]u_win[01][./]rdata_q} sg13g2_dlygate4sd3_1
    {^u_ch[0-3][./]u_bg[./]u_ram[./]rdata_q} sg13g2_dlygate4sd3_1
}

# ROUTING
# Setup kept at global route and by the ECO for the grade's aim of +0.33 ns at the slow corner,
# with the 0.09 ns that the ECO's extraction read above sign-off on route-7.
set route_setup_margin 0.6
set eco_setup_margin 0.5
