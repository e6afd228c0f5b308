# NEW LOGIC
# Worst setup and hold paths through the outputs of the cells that the patch used, with slews,
# loads and nets, and their slacks beside the design's.
set patch_cells {}
set patch [open $::env(FLOW_PATCH)]
foreach line [split [read $patch] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "spare"} { lappend patch_cells $name }
}
close $patch
set patch_outputs [get_pins -of_objects [get_cells [lsort -unique $patch_cells]] -filter "direction == output"]
set new_logic [stage_report $stage new_logic.rpt]
close [open $new_logic w]
set table "mode   corner  setup_new  hold_new\n"
foreach mode $report_modes {
    foreach corner $corner_names {
        set worst {}
        foreach delay {max min} {
            set slacks {}
            foreach path [find_timing_paths -path_delay $delay -through $patch_outputs -scenes ${mode}_$corner \
                    -group_path_count 100 -endpoint_path_count 1] {
                lappend slacks [get_property $path slack]
            }
            lappend worst [tcl::mathfunc::min {*}$slacks]
        }
        append table [format "%-6s %-6s %10.3f %9.3f\n" $mode $corner {*}$worst]
    }
    report_checks -path_delay max -through $patch_outputs -scenes ${mode}_slow -group_path_count 5 \
        -fields {slew cap fanout input_pins} -format full_clock_expanded >> $new_logic
    report_checks -path_delay min -through $patch_outputs -scenes ${mode}_fast -group_path_count 5 \
        -fields {slew cap fanout input_pins} -format full_clock_expanded >> $new_logic
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report $stage electrical.rpt]
set electrical [regexp -all -line {VIOLATED} [read [set file [open [stage_report $stage electrical.rpt]]]]]
close $file

set summary "new logic slack (ns):\n$table"
append summary "slew, load and fanout violations $electrical\n"
set report [open [stage_report $stage $stage.rpt] a]
puts -nonewline $report $summary
close $report
puts -nonewline $summary
