set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source $script_dir/handoff_common.tcl

# INPUTS
# One mode a session, at the flow's corners and on the flow's own extraction with each corner's
# capacitance scale, as the flow's final report was made.
set mode $::env(CHECK_MODE)
set constraints [file normalize [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [sdc_file $mode]}]]
set tolerance $::env(CHECK_TOLERANCE)
set netlist $handoff_dir/verilog/$design.physical.v
set spefs [lmap corner $corner_names {string cat $routed_dir/$design.$corner.spef}]
set report $routed_dir/[file tail $routed_dir].rpt
require_files $constraints $netlist {*}$spefs $report

# FLOW'S REPORT
set expected {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s+(\w+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\d+\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\d+$} $line -> row_mode corner setup hold]} {
        dict set expected $row_mode $corner [list $setup $hold]
    }
}
close $channel
if {![dict exists $expected $mode]} {
    puts "FAIL report: $report has no slack row of mode $mode"
    exit 1
}

# TIMING
read_libraries
read_verilog $netlist
link_design $design
read_sdc $constraints
foreach corner $corner_names spef $spefs { read_spef -corner $corner $spef }

proc worst_slack {corner side} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 4}
    set worst ""
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set failures 0
puts "sdc check, $mode, [file tail $constraints] against [file tail $report], at most [expr {round($tolerance * 1000)}] ps apart"
foreach corner $corner_names {
    if {![dict exists $expected $mode $corner]} {
        puts "FAIL $mode $corner: no row in $report"
        incr failures
        continue
    }
    foreach side {max min} name {setup hold} flow [dict get $expected $mode $corner] {
        set slack [worst_slack $corner $side]
        if {$slack eq ""} {
            puts "FAIL $mode $corner $name: no path timed"
            incr failures
            continue
        }
        set difference [expr {$slack - $flow}]
        set line [format "%s %s %s: %.4f ns, flow %.3f ns, %+.1f ps" $mode $corner $name $slack $flow [expr {$difference * 1000}]]
        if {abs($difference) > $tolerance} {
            puts "FAIL $line"
            incr failures
        } else {
            puts "PASS $line"
        }
    }
}
if {$failures} {
    puts "SDC CHECK FAILED ($failures)"
    exit 1
}
puts "SDC CHECK PASSED"
