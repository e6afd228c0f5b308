set top naranjilla_cor
set rtl_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rtl"}]
set out_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
set sdc_file [expr {[llength $argv] > 2 ? [lindex $argv 2] : "constraints/func.sdc"}]
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Slow corner first, since the first library sets the units. Macros come last.
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The LEF gives the wires of the process in place of the library's wire load model.
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $pdk/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Latches come only from the RTL, and scan flops and lockup latches from the scan step. Delay,
# antenna, fill and bus-holder cells are left to layout. Clock gating stays off, so the only
# clock gates are the channel root gates that the RTL instantiates. sg13g2_dfrbp_2 is barred
# as in the OpenROAD platform's own settings.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# REGISTERS
# Registers keep the names of the RTL and stay when constant or equal to others, so that the
# register-by-register checks at sign-off can pair them. The library has no flop with an
# asynchronous set, so such a register (the TAP state) is built on a clear and stores its
# complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_smp_n presetn trst_n}

# HIERARCHY
# Every module keeps the ports of the RTL and is built in place, against the timing of the whole
# design. The netlist is written flat with each cell named by its instance path, so that layout
# scripts and reports find a unit by its prefix (u_ch0.u_corr, u_front0 and so on).
set_keep_hierarchy -all -in_place

# MARGIN
# Paths between registers are built 5% longer than the constraints' own derate, as room for
# what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# DESIGN
read_rtl -top $top [lsort [glob $rtl_dir/*.v]]
read_sdc -read_dir /opt/signoff $sdc_file

# The channel root gates stay as instantiated, whatever drives their enable.
set_dont_touch [get_cells -hierarchical *u_icg]

# The revision bits' tie cells stay too, and so do their nets, so that no constant reaches the
# ID and IDCODE read logic and a metal change of one cell's connection changes the bit.
set revision_ties {}
foreach cell [get_cells -hierarchical u_tie*] {
    if {[regexp {u_(revision|version)/u_tie[0-9]$} [get_full_name $cell]]} { lappend revision_ties $cell }
}
if {[llength $revision_ties] != 12} { error "[llength $revision_ties] revision tie cells found, not 12" }
set_dont_touch $revision_ties

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# CELLS BY UNIT
# Counted from the written netlist, in which every instance name begins with its unit.
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    set cell_area($name) [get_property $cell area]
    set is_buffer($name) [get_property $cell is_buffer]
}
set units {u_ch0 u_ch1 u_ch2 u_ch3 u_front0 u_front1 u_front2 u_front3 shared total}
foreach unit $units {
    foreach key {cells buffers macros area} { set count($unit,$key) 0 }
}
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\\?([^\s(]+)\s*\(} $line -> master instance]} continue
    if {![info exists cell_area($master)]} continue
    set unit shared
    regexp {^(u_ch[0-3]|u_front[0-3])[./]} $instance -> unit
    foreach key [list $unit total] {
        incr count($key,cells)
        incr count($key,buffers) $is_buffer($master)
        incr count($key,macros) [expr {$master in $macros}]
        set count($key,area) [expr {$count($key,area) + $cell_area($master)}]
    }
}
close $netlist

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-10s %9s %9s %9s %7s %12s" unit cells buffers unbuffered macros area_um2]
foreach unit $units {
    puts $report [format "%-10s %9d %9d %9d %7d %12.1f" $unit $count($unit,cells) $count($unit,buffers) \
        [expr {$count($unit,cells) - $count($unit,buffers)}] $count($unit,macros) $count($unit,area)]
}
close $report
