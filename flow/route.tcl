source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# TIMING REPAIR
# Long wires of the global routes slow some paths that met after the tree, so setup is repaired
# again with a margin for extraction, and the design is routed afresh.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -file [stage_report route global_route.rpt] [list global_route -guide_file [stage_report route $design.guide] \
    -congestion_report_file [stage_report route congestion.rpt] -allow_congestion -verbose]

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# FILL
# Plain fill cells only: the decap cells break the kit's Metal1 spacing rule. Placed before
# detailed routing, they are routed around.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [stage_report route drc.rpt] -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex $route_layers end] -verbose 1
check_antennas -report_file [stage_report route antenna.rpt]

# CHECKS
set summary ""
set final 0
foreach line [split [read [set file [open [stage_report route global_route.rpt]]]] \n] {
    if {[string match "*Final congestion report*" $line]} { set final 1 }
    if {$final && [regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $line -> overflow]} {
        append summary "global route overflow $overflow\n"
    }
}
close $file
set violations [regexp -all -line {^\s*violation type:} [read [set file [open [stage_report route drc.rpt]]]]]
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
set file [open [stage_report route unrouted.rpt] w]
puts $file [join $unrouted \n]
close $file
set antenna_nets [regexp -all -line {^\s*Net:? } [read [set file [open [stage_report route antenna.rpt]]]]]
close $file
append summary "antenna nets $antenna_nets\n"

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_report route $net.grid.rpt]
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
append summary "supply pins unconnected $unconnected\n"
check_placement -verbose -report_file_name [stage_report route placement.rpt]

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

save_stage route

# TIMING
# Extraction drops the router's patches in the database, so it runs after the checkpoint.
define_report_scenes route
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_report route $design.spef]
read_spef [stage_report route $design.spef]
append summary "slack after extraction (ns):\n[slack_table]\n"
append summary "clock insertion (ns):\n[insertion_table]\n"
foreach mode $report_modes {
    set timing [stage_report route timing_$mode.rpt]
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded > $timing
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 3 -format full_clock_expanded >> $timing
    report_checks -path_delay min -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded >> $timing
}
report_design_area > [stage_report route area.rpt]
set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isFiller]} { incr cells } }
append summary "cells $cells, fill excluded\n"
append summary [string trim [read [set area_file [open [stage_report route area.rpt]]]]]\n
close $area_file

set report [open [stage_report route route.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary
