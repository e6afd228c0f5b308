set summary ""
set final 0
foreach line [split [read [set file [open $overflow_report]]] \n] {
    if {[string match "*Final congestion report*" $line]} { set final 1 }
    if {$final && [regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $line -> overflow]} {
        append summary "global route overflow $overflow\n"
    }
}
close $file
set violations [regexp -all -line {^\s*violation type:} [read [set file [open [stage_report $stage drc.rpt]]]]]
close $file
append summary "router violations $violations\n"

# A net with pins on two or more cells or ports and no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {![$iterm isSpecial]} { incr pins } }
    if {$pins >= 2 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
append summary "unrouted nets [llength $unrouted]\n"
set file [open [stage_report $stage unrouted.rpt] w]
puts $file [join $unrouted \n]
close $file
set antenna_nets [regexp -all -line {^\s*Net:? } [read [set file [open [stage_report $stage antenna.rpt]]]]]
close $file
append summary "antenna nets $antenna_nets\n"

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_report $stage $net.grid.rpt]
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
append summary "supply pins unconnected $unconnected\n"
check_placement -verbose -report_file_name [stage_report $stage placement.rpt]

# Each macro is fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set illegal {}
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set faults {}
    if {![$inst isFixed]} { lappend faults "not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "off the grid" }
    foreach other $placed {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "overlaps another macro"
        }
    }
    lappend placed $box
    if {[llength $faults]} { lappend illegal "[$inst getName]: [join $faults {, }]" }
}
append summary "illegal macros [llength $illegal]\n"
foreach line $illegal { append summary "  $line\n" }

save_stage $stage

# TIMING
# Extraction drops the router's patches in the database, so it runs after the checkpoint.
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_report $stage $design.spef]
write_corner_parasitics $stage
read_corner_parasitics $stage
define_report_scenes $stage
append summary "slack after extraction (ns):\n[slack_table]\n"
append summary "clock insertion (ns):\n[insertion_table]\n"
foreach mode $report_modes {
    set timing [stage_report $stage timing_$mode.rpt]
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded > $timing
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 3 -format full_clock_expanded >> $timing
    report_checks -path_delay min -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded >> $timing
}
report_design_area > [stage_report $stage area.rpt]
set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isFiller]} { incr cells } }
append summary "cells $cells, fill excluded\n"
append summary [string trim [read [set area_file [open [stage_report $stage area.rpt]]]]]\n
close $area_file

set report [open [stage_report $stage $stage.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary
