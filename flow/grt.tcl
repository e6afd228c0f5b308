source [file join [file dirname [info script]] settings.tcl]
open_stage place
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file [stage_report grt route.rpt] [list global_route -guide_file [stage_report grt $design.guide] \
    -congestion_report_file [stage_report grt congestion.rpt] -allow_congestion -verbose]

# REPORTS
estimate_parasitics -global_routing
set summary ""
set final 0
foreach line [split [read [set file [open [stage_report grt route.rpt]]]] \n] {
    if {[string match "*Final congestion report*" $line]} { set final 1 }
    if {$final && [regexp {^(Layer |Total |Metal[1-5] )} $line]} { append summary "$line\n" }
}
close $file
report_worst_slack -max -digits 3 > [stage_report grt worst.rpt]
append summary "func slow after global route: [string trim [read [set file [open [stage_report grt worst.rpt]]]]]\n"
close $file
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > [stage_report grt timing.rpt]
report_tns > [stage_report grt tns.rpt]
report_wire_length -net * -global_route -summary > [stage_report grt wire_length.rpt]

set report [open [stage_report grt grt.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary

save_stage grt
