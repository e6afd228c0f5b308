source [file join [file dirname [info script]] .. flow settings.tcl]

# Register-to-register paths of clk_smp inside one channel, judged at the slow corner in the
# functional mode: each endpoint's worst path, and how far its startpoint lies from it.
set stage $::env(TRIAL_STAGE)
set out [file normalize $::env(TRIAL_OUT)]
set long_um 1000.0
if {$stage ni {floorplan scan_swap pdn place grt}} { set ::clock_tree_built 1 }
open_stage $stage
set block [ord::get_db_block]
set_mode func
read_sdc $repo_dir/constraints/func.sdc
define_scene func_slow -mode func -liberty [corner_libraries slow]
estimate_parasitics -placement

# A cell's centre, or for an SRAM the pin's own shape.
proc centre {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# PATHS
set ends [find_timing_paths -path_delay max -scenes func_slow -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
# The five worst setup paths of every group, with their start-to-end distance.
set file [open $out w]
puts $file "# worst setup paths: slack_ns distance_um startpoint endpoint"
set shown 0
foreach end [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends] {
    if {$shown == 5} break
    set start_pin [[[$end path] start_path] pin]
    set end_pin [$end pin]
    set distance ""
    if {![$end_pin is_top_level_port] && ![$start_pin is_top_level_port]} {
        lassign [centre $start_pin] x1 y1
        lassign [centre $end_pin] x2 y2
        set distance [format %.0f [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    }
    set line [format "%.3f %s %s %s" [expr {1e9 * [$end slack]}] $distance [get_full_name $start_pin] [get_full_name $end_pin]]
    puts $file "worst $line"
    puts "worst path $line"
    incr shown
}
puts $file "# channel distance_um slack_ns startpoint endpoint"
set judged 0
foreach channel {0 1 2 3} { set long($channel) 0 }
foreach end $ends {
    set start_pin [[[$end path] start_path] pin]
    set end_pin [$end pin]
    if {[$end_pin is_top_level_port] || [$start_pin is_top_level_port]} continue
    if {[get_name [$end target_clk]] ne "clk_smp"} continue
    set start_name [get_full_name [$start_pin instance]]
    set end_name [get_full_name [$end_pin instance]]
    set start_region [region_of $start_name]
    if {![regexp {^channel([0-3])$} $start_region -> channel] || [region_of $end_name] ne $start_region} continue
    incr judged
    lassign [centre $start_pin] x1 y1
    lassign [centre $end_pin] x2 y2
    set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance > $long_um} {
        incr long($channel)
        puts $file [format "%d %.0f %.3f %s %s" $channel $distance [expr {1e9 * [$end slack]}] [get_full_name $start_pin] [get_full_name $end_pin]]
    }
}
close $file
set total [expr {$long(0) + $long(1) + $long(2) + $long(3)}]
puts [format "long paths: %d of %d channel register-to-register endpoints over %.0f um start to end (channels %d %d %d %d)" \
    $total $judged $long_um $long(0) $long(1) $long(2) $long(3)]

# BUFFERS
set buffers 0
set inverters 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { incr buffers }
    if {[string match sg13g2_inv_* $master]} { incr inverters }
}
puts "buffers $buffers, inverters $inverters"
