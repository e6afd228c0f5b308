# DESIGN
set design naranjilla_cor
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set build_dir $repo_dir/build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build_dir [file normalize $::env(FLOW_BUILD_DIR)] }
set netlist $repo_dir/build/synth/$design.v
if {[info exists ::env(FLOW_NETLIST)]} { set netlist [file normalize $::env(FLOW_NETLIST)] }
set threads 8

# LIBRARIES
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's technology LEF is the one that sign-off reads. The kit's copy adds two via
# rules (viaTop1Array, viaTop2Array) that a DEF written with it then names and sign-off can't find.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set corner_names {slow fast}
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_srams(slow) slow_1p08V_125C
set corner_srams(fast) fast_1p32V_m55C
set site CoreSite

# CONSTRAINTS
# The flow optimizes against the functional constraints, and reports the other timing modes.
set constraints_dir $repo_dir/constraints
set flow_sdc $constraints_dir/func.sdc
set report_modes {func mbist shift}

# FLOORPLAN
set target_utilization 0.62         ;# scan netlist cells over core less macros and halos
set aspect_ratio 1.5                ;# core width over height
set core_margin {10.08 11.34}       ;# die to core, x and y, on the track and row grid
set macro_halo 20.0
# The gaps carry the wires between the bands past the SRAM rows. At two halos (40 um), those
# beside the coefficient SRAMs overflowed in global routing.
set macro_gap 60.0                  ;# between macros of a row
# Rows stop a TopMetal1 strap's width short of each macro's sides, since the SRAM grid's Metal5
# straps reach to the strap over the macro's edge and would meet the rails' via stacks there.
set row_cut_margin {10.56 3.78}     ;# rows kept off each macro, x and y
set west_slot 80.0                  ;# core west edge to the first macro of every row
set east_column 60.0
set pin_edge_band 12.0               ;# half-density band outside each macro's pin-edge halo
set pin_edge_density 0.5
set shared_band_min 22.68           ;# north and south bands, six rows
set shared_strip_rows 2             ;# strip between channels 1 and 2, for the top's glue
set test_length 1400.0              ;# the TAP and BIST stretch of the south band, under their pins
set capture_width 50.0              ;# each channel's sample capture at the west end of its band
set target_width 40.0               ;# each channel's APB request target at the east edge of its block
set shared_length 500.0             ;# the shared clk_smp registers, west of the APB in the north band
set block_corner 60.0               ;# half-density corner of each east block beside the SRAM row
set apb_length 1100.0               ;# the APB's stretch of the north band, from the east end
set east_block_min 150.0            ;# channel block east of the SRAM rows
set merger_density 0.5              ;# the merger's box in the east column
set row_order {u_win0 u_win1 u_coef u_bg}
# Channel rows from north to south, and the orientation that turns each row's pins to its band.
set row_channels {0 1 2 3}
set row_orients {MX R0 MX R0}
set route_layers {Metal2 Metal5}
# Clock wires are estimated on Metal4 and Metal5 (set_wire_rc), and are routed there too, which
# keeps them off Metal2 and Metal3 where the SRAM pin edges and the cells' pin access crowd.
set clock_route_layers {Metal4 Metal5}
set track_pitch {0.48 0.42}         ;# x and y, on the cells' grid

# Floorplan check
set utilization_tolerance 0.02      ;# starting utilization against its target
set region_utilization_max 0.80     ;# bands and channel blocks after placement
set keepout_intruders_max 0.002     ;# share of cells of other units along the macros' pin edges

# Pins
set hor_pin_layer Metal3
set ver_pin_layer Metal4

# SCAN
# Flops without a scan twin here, or with a name under scan_exclude, stay as they are.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# The TAP stays out of scan, and so does the APB reset synchronizer, whose output clears the pclk
# flops asynchronously and would do so in the middle of a shift.
set scan_exclude {^u_tap[./]|^u_apb[./]u_prst[./]}
set scan_chains 8
set scan_balance 0.10               ;# longest over shortest chain, less one
set lockup_master sg13g2_dllrq_1
set sync_first_stage {[./]meta(\\?\[[0-9]+\\?\])*(\$\S*)?$}   ;# register names may carry a cell suffix
set scan_strip 40.0                 ;# height of the serpentine strips of a chain
# A clock root's run of flops never ends on a synchronizer's first stage.
set scan_sync_swap 1
set scan_trade {}                   ;# {chain position}: a trial's swap of two neighbours in a chain

# POWER GRID
# Sized for 250 mW at 1.2 V, 208 mA a rail. Scaled to 1.25 times that current, the placed grid
# carries at most 2.8 mA/um in a tap of TopMetal2's 8, 1.1 mA/um in a TopMetal1 strap of its
# 7.5, and 0.13 mA a cut in a rail via stack of the 0.2 that Via1 to Via4 allow.
set rail_width 0.44
set rail_via_columns 4              ;# cuts across each stack from a rail to TopMetal1
set tm1_width 10.0
set tm1_pitch 50.0                  ;# each net, vertical over the whole core
set tm2_width 12.0
set tm2_pitch 80.0                  ;# each net, horizontal across the core
set tm2_edge_width 20.0             ;# the pair along the north and south edges
set m5_macro_width 2.0
set m5_macro_pitch 30.0             ;# each net, below the 38.8 um of the macros' shortest pins
set tap_width 20.0
set tap_sites {north {VDD VSS VDD VSS VDD VSS} south {VSS VDD VSS VDD}}

# PLACEMENT
set place_density 0.80
# Each SRAM data-out register stands in front of the pin that it captures, in the rows just
# outside the macro's pin edge, alternating between this many rows (0: the placer decides).
set capture_rows 3
set revision_tie_names {^u_(apb[./]u_revision|tap[./]u_version)[./]u_tie[0-9]$}
# Spare cells: clusters of the mix cover every cell of the units that a late fix touches.
set spare_units {^u_(front[0-3]|smp_regs|merge|apb|tap|mbist)[./]|^u_ch[0-3][./](?!u_)}
set spare_radius 120.0              ;# um, Manhattan, from a cluster's centre to the cells it covers
set spare_place_limit 145.0         ;# um, from a covered cell to the farthest corner of its cluster
set spare_route_limit 148.0         ;# um, the same after repair and the tree, before routing
set spare_gap_margin 30.0           ;# um kept between a cluster and the gaps and halos
set spare_mouth_margin 60.0         ;# um kept round the mouths of the gaps between SRAMs
set spare_bin 10.0
set spare_mix {
    sg13g2_sdfrbpq_1 2 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_inv_1 1 sg13g2_dlygate4sd3_1 1 sg13g2_nand4_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
    sg13g2_xnor2_1 1 sg13g2_buf_2 1
}
set spare_clock_gate sg13g2_slgcp_1
set spare_clock tck                  ;# the clock gates' clock, never passed to the flops
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_block_rows 3
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
    sg13g2_dfrbp_2
}

# CLOCK TREE
set cts_cluster_size 8              ;# Liberty's fanout limit binds clock nets too
set cts_buffer_distance 600.0
set cts_cluster_diameter 100.0      ;# a leaf's sinks span at most this, so that leaves fill to their fanout
set cts_max_slew 0.12               ;# ns at register clock pins, slow corner, so that leaves fill to eight
set cts_timing 1                    ;# 0 builds the tree without looking at the data paths
set trunk_width 2                   ;# times the layer's minimum, with spacing alike
set hold_margin 0.1                 ;# the SRAMs' inputs hold up to 1 ns at the slow corner
set cts_repair_options {}           ;# of the setup repair after the tree

# GLOBAL ROUTE
# Metal2 is kept lightest, since it carries the cells' pin access and the SRAM pins. Each channel's
# traffic runs along its band on Metal3 and Metal5, which therefore keep less in reserve. With the
# data-out flops at the pin edges, 0.65 on Metal2 overflowed by a track or two at the mouths of the
# gaps between the window and coefficient SRAMs (sram-7).
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}

# ROUTING
set route_setup_margin 1.0          ;# setup slack kept at global route, for extraction to take
set eco_setup_margin 0.95           ;# aim 0.8; the ECO's extraction read 0.09 ns below sign-off on route-7
set eco_hold_margin 0.14            ;# +0.112 ns or more at the fast corner after extraction, on the routed design only
set antenna_diode sg13g2_antennanp
set antenna_margin 10               ;# percent kept below the LEF's antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Sign-off takes 1.12 and 0.88 times the rules' nominal capacitance at its slow and fast corners,
# and so does the routed design's timing. With the nominal extraction at both corners, the ECO
# read setup 0.48 ns above sign-off (route-7: +0.300 against -0.178).
set capacitance_scale {slow 1.12 fast 0.88}

# A grade's changes of these settings (its clock, constraints and floorplan), then a trial's, each
# from a Tcl file of its own.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} { source $::env(FLOW_GRADE) }
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} { source $::env(FLOW_TRIAL) }

source $flow_dir/common.tcl
