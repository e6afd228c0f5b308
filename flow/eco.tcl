source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# EXTRACTED TIMING
# Repair works from the routed design's own extraction, at each corner's capacitance. Nets that
# the repair adds or changes are estimated from their global routes until the next extraction.
read_corner_parasitics route

# Cells as they stand, to find afterwards what the repair added, resized or moved.
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Slew and load limits first, since extraction finds long wires that the estimates missed.
remove_fillers
global_route -start_incremental
# A grade whose routed channel branches come out later than the ungated branch delays the
# latter's taps on the trunk (eco_balance_ungated: buffer and the lateness that calls for it).
if {[info exists eco_balance_ungated]} { balance_ungated {*}$eco_balance_ungated }
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# A grade may give the setup slack over its margin back for power (eco_recover_power, percent of
# the paths), before hold is repaired again below.
if {[info exists eco_recover_power] && $eco_recover_power > 0} {
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_setup_margin
}
# A hold buffer in front of an SRAM data input can be left driving the long wire to the pin, which
# took that pin over the macro's slew limit at sign-off (0.612 ns against 0.595, sram-10). Slew
# and load are repaired again, and hold after that.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# The wires of every net on a new, resized or moved cell are taken up, so that the router
# connects them afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc [stage_report eco drc.rpt] -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex $route_layers end] -verbose 1
check_antennas -report_file [stage_report eco antenna.rpt]

# CHECKS AND REPORTS
# The incremental route gives no congestion report, so overflow is the full global route's.
set stage eco
set overflow_report [stage_report route global_route.rpt]
source [file join [file dirname [info script]] routed_report.tcl]
