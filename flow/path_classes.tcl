# PATH CLASSES
# The worst setup paths of each class of clk_smp path, with each path's cell delay, wire delay
# and length, at the slow corner in the functional mode. Classes follow the data flow of a channel
# (the specification's timing plan of the 150 MHz grade). The stage's extracted parasitics are read
# where the stage has them, the global route's estimate where it has one, and the placement's
# estimate otherwise.
#   PATHS_STAGE  the stage whose checkpoint is timed
#   PATHS_OUT    the report
#   PATHS_SDC    the functional constraints (default: the flow's own)
#   PATHS_COUNT  paths a class (default 3)
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PATHS_STAGE)
set out [file normalize $::env(PATHS_OUT)]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3}]
if {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne ""} { set flow_sdc [file normalize $::env(PATHS_SDC)] }
if {$stage ni {floorplan scan_swap pdn place}} { set ::clock_tree_built 1 }
set_thread_count $threads
read_libraries
read_db $build_dir/$stage/$design.odb
set_wire_values
set block [ord::get_db_block]
set spef $build_dir/$stage/$design.slow.spef
if {[file exists $spef]} {
    set_mode func
    read_sdc $flow_sdc
    read_spef -corner slow $spef
    set parasitics "extracted ($spef)"
} else {
    read_sdc $flow_sdc
    if {[llength [[ord::get_db_block] getNets]] && ![catch {estimate_parasitics -global_routing}]} {
        set parasitics "global route estimate"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
}

# The class of a path from its startpoint and endpoint. A pin's owner is its instance name (a
# port's own name); SRAM macros are named by u_mem or u_ram.u_mem.
proc owner {pin} {
    if {[string is true -strict [$pin is_top_level_port]]} { return "port:[get_full_name $pin]" }
    return [get_full_name [$pin instance]]
}

proc is_macro {pin} {
    if {[string is true -strict [$pin is_top_level_port]]} { return 0 }
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc path_class {end} {
    set start_pin [[[$end path] start_path] pin]
    set end_pin [$end pin]
    set from [owner $start_pin]
    set to [owner $end_pin]
    if {[$end path_group] eq "asynchronous"} { return reset }
    if {[string is true -strict [$end is_path_delay]]} { return crossing }
    if {[string match port:* $from]} { return port_in }
    if {[string is true -strict [$end is_output_delay]]} { return port_out }
    if {[is_macro $start_pin]} {
        set master [[[sta::sta_to_db_pin $start_pin] getInst] getMaster]
        regexp {_(1P|2P)_(\d+)x} [$master getName] -> ports words
        return sram_read_[string tolower $ports]_$words
    }
    if {[is_macro $end_pin]} { return sram_write }
    set ch {^u_ch[0-3][./]}
    set fr {^u_front[0-3][./]}
    if {[regexp "${ch}u_(win\[01\]|capture)\[./\]" $from] && [regexp "${ch}u_corr\[./\]" $to]} { return sample_taps }
    if {[regexp "${ch}u_corr\[./\]" $from] && [regexp "${ch}u_corr\[./\]" $to]} { return adder_tree }
    if {[regexp "${ch}u_(coef|tracker)\[./\]" $from] && [regexp "${ch}u_(corr|coef|tracker)\[./\]" $to]} { return coef_rescale }
    if {[regexp "${ch}u_(corr|binmax|bg|thr|peak)\[./\]" $from] && [regexp "${ch}u_(binmax|bg|thr|peak)\[./\]" $to]} { return bins_background }
    if {[regexp "${ch}u_(peak|thr|binmax)\[./\]" $from] && [regexp "${ch}u_tracker\[./\]" $to]} { return echo_tracker }
    if {[regexp "$fr|${ch}u_peak\[./\]" $from] && [regexp {^u_merge[./]} $to]} { return channel_merger }
    if {[regexp "${ch}u_peak\[./\]" $from] && [regexp $fr $to]} { return channel_merger }
    return other
}

proc centre {pin} {
    if {[string is true -strict [$pin is_top_level_port]]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [$bterm getBBox]
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Logic, repeater and wire delay of the data path from the full report of one path: a line that
# ends at an input pin or at an output port carries the wire's delay, a buffer's or inverter's
# output a repeater's, any other the logic's. The data path
# starts after the startpoint's clock arrival line and ends at 'data arrival time'.
proc path_delays {start end} {
    with_output_to_variable text {
        report_checks -path_delay max -from $start -to $end -format full -fields {input_pins} -digits 4
    }
    set cell 0.0
    set wire 0.0
    set repeat 0.0
    set cells 0
    set data 0
    set first 1
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?} $line -> delay time pin master]} continue
        if {!$data} {
            if {[string match "*clock network delay*" $line]} continue
            set data 1
        }
        if {$first} { set first 0; set cell [expr {$cell + $delay}]; incr cells; continue }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            # an output port, reached over its wire
            set wire [expr {$wire + $delay}]
        } elseif {[get_property $object direction] eq "input"} {
            set wire [expr {$wire + $delay}]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set repeat [expr {$repeat + $delay}]
        } else {
            set cell [expr {$cell + $delay}]
            incr cells
        }
    }
    return [list $cell $wire $cells $repeat]
}

set ends [find_timing_paths -path_delay max -group_path_count 400000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set classes {sram_read_2p_512 sram_read_1p_512 sram_read_1p_256 sram_write sample_taps adder_tree coef_rescale bins_background echo_tracker
    channel_merger port_in port_out crossing reset other}
foreach class $classes { set kept($class) {}; set total($class) 0.0; set failing($class) 0 }
foreach end $ends {
    set class [path_class $end]
    set slack [expr {1e9 * [$end slack]}]
    if {$slack < 0} { set total($class) [expr {$total($class) + $slack}]; incr failing($class) }
    if {[llength $kept($class)] < $count} { lappend kept($class) $end }
}

set file [open $out w]
puts $file "# Generated by flow/path_classes.tcl: path classes of stage $stage, func mode, slow corner, [file tail $flow_sdc] of [file tail [file dirname $flow_sdc]]"
puts $file "# parasitics: $parasitics"
puts $file "# class: failing endpoints, their total negative slack; then each kept path:"
puts $file "#   slack_ns logic_ns (logic cells) repeaters_ns wire_ns distance_um startpoint -> endpoint"
puts $file "#   logic: the path's cells but buffers and inverters; repeaters: its buffers and inverters;"
puts $file "#   wire: delay on the nets (driver output to load pin); distance: start to end, Manhattan"
foreach class $classes {
    puts $file [format "%-16s failing %6d  tns %10.3f" $class $failing($class) $total($class)]
    foreach end $kept($class) {
        set start_pin [[[$end path] start_path] pin]
        set end_pin [$end pin]
        lassign [path_delays $start_pin $end_pin] cell wire cells repeat
        set length ""
        lassign [centre $start_pin] x1 y1
        lassign [centre $end_pin] x2 y2
        set length [format %.0f [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
        puts $file [format "  %8.3f %7.3f (%2d) %7.3f %7.3f %6s  %s -> %s" [expr {1e9 * [$end slack]}] $cell $cells $repeat $wire \
            $length [get_full_name $start_pin] [get_full_name $end_pin]]
    }
}
close $file
puts "path classes: $out"
