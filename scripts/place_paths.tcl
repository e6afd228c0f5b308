source [file join [file dirname [info script]] .. flow settings.tcl]

# The five worst setup paths of the placed design at the slow corner in the functional mode,
# each with its start, end and slack, for the trial records: of all paths, and of those that
# start at a flop, since SRAM read paths take the first places alike in every trial.
set out [file normalize $::env(TRIAL_OUT)]
open_stage place
set_mode func
read_sdc $repo_dir/constraints/func.sdc
define_scene func_slow -mode func -liberty [corner_libraries slow]
estimate_parasitics -placement

set file [open $out w]
foreach label {all flops} {
    set rows {}
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        if {$label eq "flops" && [regexp {u_mem/[AB]_DOUT} $start]} continue
        lappend rows [list [get_property $path slack] $start [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
        puts $file [format "%-9s %+.3f  %s -> %s" $label {*}$row]
    }
}
close $file
