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
# The coefficient SRAM's wrapper registers stand with the correlator, whose box runs along that
# SRAM's pin edge; from the channel's own box their nets crowded Metal2 at the mouths of the gaps
# between the window SRAMs (g150-5). The correlator's box is the denser for it, which leaves the
# channel's own box at about 72%.
set coef_wrapper_with_corr 1
set unit_densities {corr 0.79}
set east_block_lane 20.0
set region_utilization_max 0.85    ;# bands at most 85% after placement (the grade's aim)
# The correlator's and the back end's boxes run along the coefficient and background SRAMs' pin
# edges, so the pin-edge strips are hardened for the first legalization too.
set harden_pin_strips 1

# SCAN
# The data-lost request side (u_lost) is cleared asynchronously by the clk_smp reset state, whose
# register shifts in the chains, so its flops stay off the chains as in release 1.3.1 (a chain
# through them lost its data in g150-6's shift check).
set scan_exclude {^u_tap[./]|^u_apb[./]u_prst[./]|^u_lost[./]}
# The data-lost crossing's first stage on the APB side (u_apb.lost_meta) is scanned in the grade,
# where release 1.3.1 left it off the chains, so the first-stage pattern takes it too.
set scan_sync_pairs 1
set sync_first_stage {[./](\w+_)?meta(\\?\[[0-9]+\\?\])*(\$\S*)?$}

# CLOCK TREE
# Useful skew on the SRAM read paths (the 2P and window SRAMs' clock to data out is 6.94 and 6.74 ns
# at the slow corner): the SRAMs' clocks leave the gated tree three levels above their leaves
# through a buffer of their own, and the window and background data-out flops take their clock
# through one delay cell a leaf.
# The setup repair after the tree placed every cell again on the crowded die, with the channel
# regions lifted, and took 2 to 6% of each channel's cells out of its region (g150-2).
set cts_repair_options -skip_placing_again
# A delay cell drives at most three flops: with up to six, its output slew at the typical corner
# reached 153 ps at 41 clock pins against sign-off's 150 ps (g150-6).
set capture_clock_loads 3
set capture_clock_late {
    {^u_ch[0-3][./]u_win[01][./]rdata_q} sg13g2_dlygate4sd3_1
    {^u_ch[0-3][./]u_bg[./]u_ram[./]rdata_q} sg13g2_dlygate4sd3_1
}

# GLOBAL ROUTE
# The bands carry each channel's traffic on Metal3; at 0.30 in reserve, a change of a few scan nets
# left one track over on two Metal3 gcell edges in channel 2's band (g150-7).
set layer_adjustments {Metal2 0.60 Metal3 0.25 Metal4 0.15 Metal5 0.10}

# ROUTING
# The routed channel branches came out 0.14 ns later than the ungated branch with the FIFO gates
# below it (0.165 ns between the flop groups' means against the layout check's 0.15, g150-8),
# where the estimates after the tree had them within 0.05 ns. The ECO delays each tap of the
# ungated branch on the trunk by a buffer where that lateness exceeds 0.05 ns.
set eco_balance_ungated {sg13g2_buf_4 0.05}
# Setup kept at global route and by the ECO for the grade's aim of +0.33 ns at the slow corner,
# with the 0.09 ns that the ECO's extraction read above sign-off on route-7.
set route_setup_margin 0.6
set eco_setup_margin 0.5
