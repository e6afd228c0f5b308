source [file join [file dirname [info script]] settings.tcl]
open_stage place
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set placed_cells [llength [$block getInsts]]

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so timing repair would take the buffers of its
# tree out as needless. They stay as placement built them.
set enable_buffers {}
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            lappend enable_buffers [$inst getName]
            lappend next [[$inst findITerm X] getNet]
        }
    }
    set level $next
}
set_dont_touch $enable_buffers

# CLOCK TREES
# The clk_smp tree is balanced to one insertion delay through the four channel clock gates and
# the ungated branch. The SRAMs may be clocked early, since their inputs hold for up to 1 ns
# at the slow corner and their reads gain what the clock loses. The trunk's rule is given
# below, so the builder applies none of its own.
set tree_options {}
if {$cts_max_slew > 0} { lappend tree_options -max_slew $cts_max_slew }
if {!$cts_timing} { lappend tree_options -no_timing }
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none {*}$tree_options
report_cts -out_file [stage_report cts tree.rpt]

# USEFUL SKEW ON THE SRAM READS
# A grade may clock the SRAMs earlier than the builder does (sram_clock_lift levels up the gated
# tree, through a cell of sram_clock_buffer's drive), and their data-out flops later, through one
# delay cell a leaf (capture_clock_late: name pattern and cell). The specification's section on
# the grade gives the budget and the hold it leaves.
if {[info exists sram_clock_lift] && $sram_clock_lift > 0} { early_sram_clocks $sram_clock_lift $sram_clock_buffer }
if {[info exists capture_clock_late]} {
    foreach {pattern cell} $capture_clock_late { late_capture_clocks $pattern $cell $capture_clock_loads }
}
# The new cells stand at their pins until legalized here, before any repair: left over a macro,
# they led the repair to place every cell again, out of the channel regions.
if {([info exists sram_clock_lift] && $sram_clock_lift > 0) || [info exists capture_clock_late]} { detailed_placement }

# TRUNK
# Each net from the clk_smp pin to a channel clock gate is a trunk net, and the ungated branch
# leaves the trunk along the way.
set trunk {}
foreach gate [$block getInsts] {
    if {![regexp {^u_front[0-3][./]u_cg[./]u_icg$} [$gate getName]]} continue
    set net [[$gate findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        dict set trunk [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            error "the trunk to [$gate getName] leaves the tree at [$net getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    dict set trunk [$net getName] 1
}
if {[dict size $trunk] < 5} { error "only [dict size $trunk] trunk nets found" }
create_ndr -name clock_trunk -width *$trunk_width -spacing *$trunk_width
foreach net [dict keys $trunk] { assign_ndr -ndr clock_trunk -net $net }

# PORT BUDGETS
# The budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
with_output_to_variable tree_setup {report_worst_slack -max -digits 3}
with_output_to_variable tree_hold {report_worst_slack -min -digits 3}

# TIMING REPAIR
repair_timing -setup {*}$cts_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
regexp {Buffers Inserted: (\d+)} [read [set tree_file [open [stage_report cts tree.rpt]]]] -> tree_buffers
close $tree_file
set summary "clock trees: $tree_buffers buffers and inverters\n"
append summary "trunk: [dict size $trunk] nets at $trunk_width times minimum width and spacing\n"
append summary "with the tree, before repair: [string trim $tree_setup], [string trim $tree_hold]\n"
append summary "clock insertion (ns):\n[insertion_table]\n"
foreach corner $corner_names {
    report_clock_skew -setup -scenes $corner -digits 3 > [stage_report cts skew_$corner.rpt]
    report_clock_skew -hold -scenes $corner -digits 3 >> [stage_report cts skew_$corner.rpt]
}
define_report_scenes cts
estimate_parasitics -placement
append summary "slack after repair (ns):\n[slack_table]\n"
foreach mode $report_modes {
    set timing [stage_report cts timing_$mode.rpt]
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded > $timing
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 3 -format full_clock_expanded >> $timing
    report_checks -path_delay min -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded >> $timing
}
# The tree's own power at the slow corner, from the clocks' edges alone (placement wires).
report_power -corner slow > [stage_report cts power.rpt]
foreach line [split [read [set power_file [open [stage_report cts power.rpt]]]] \n] {
    if {[regexp {^(Clock|Sequential|Total)\s} $line]} { append summary "power, slow corner, default activity: [regsub -all {\s+} [string trim $line] { }]\n" }
}
close $power_file
report_design_area > [stage_report cts area.rpt]
append summary "cells [llength [$block getInsts]] (placement left $placed_cells)\n"
append summary [string trim [read [set area_file [open [stage_report cts area.rpt]]]]]\n
close $area_file

set report [open [stage_report cts cts.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary

save_stage cts
