set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source $script_dir/handoff_common.tcl

# INPUTS
set mode $::env(HANDOFF_MODE)
set source_file $constraints_dir/$mode.sdc
require_files $source_file $final_dir/$design.odb {*}[lmap role $handoff_roles { spef_file $role }]
file mkdir $handoff_dir/sdc $handoff_dir/work

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc relative {path} {
    global repo_dir
    return [string map [list $repo_dir/ {}] $path]
}

# EXPANSION
# Files of the project's constraints are written in place of their source lines. Any other
# sourced file (sign-off's procedures) is sourced here before the constraints, and the calls of
# its procedures are replaced by their values further down.
set outside_files {}
proc expand {file} {
    global repo_dir outside_files
    set lines {}
    foreach line [split [string trimright [read_text $file] \n] \n] {
        if {![regexp {^(\s*)source\s+(.+?)\s*$} $line -> indent argument]} {
            lappend lines $line
            continue
        }
        set path [file normalize [subst [string map [list {[info script]} [list $file]] $argument]]]
        if {[string match $repo_dir/constraints/* $path]} {
            lappend lines "${indent}# From [relative $path]" {*}[expand $path] "${indent}# End of [relative $path]"
        } else {
            lappend outside_files $path
            lappend lines "${indent}# $path is not sourced. Each call of its procedures below stands as the value that it gave on the final layout."
        }
    }
    return $lines
}

# A condition on the clock tree is decided as on the final layout, whose tree is built, and the
# block is written out without it.
set ::clock_tree_built 1
proc resolve_tree_conditions {lines} {
    set resolved {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^(\s*)if\s} $line -> indent]} {
            lappend resolved $line
            continue
        }
        set command $line
        while {![info complete $command] && $index + 1 < [llength $lines]} {
            append command \n [lindex $lines [incr index]]
        }
        if {[string first clock_tree_built $command] < 0} {
            lappend resolved {*}[split $command \n]
            continue
        }
        if {[llength $command] != 3 || [lindex $command 0] ne "if"} {
            error "handoff_sdc: can't resolve the condition on the clock tree in: $command"
        }
        if {![uplevel #0 [list expr [lindex $command 1]]]} continue
        foreach body_line [split [string trim [lindex $command 2] \n] \n] {
            lappend resolved $indent[string trimleft $body_line]
        }
    }
    return $resolved
}

set lines [resolve_tree_conditions [expand $source_file]]
set expanded $handoff_dir/work/$mode.expanded.sdc
set channel [open $expanded w]
puts $channel [join $lines \n]
close $channel

# FINAL LAYOUT
# All three corners with their parasitics, so that a procedure that picks a register at every
# corner sees them all.
define_corners {*}$handoff_roles
foreach role $handoff_roles { read_corner_libraries $role $role }
read_db $final_dir/$design.odb
foreach role $handoff_roles { read_spef -corner $role [spef_file $role] }

# OUTSIDE CALLS
namespace eval ::handoff { variable calls {} }
namespace eval ::handoff::real {}
proc ::handoff::record {name args} {
    set result [uplevel 1 [list ::handoff::real::$name {*}$args]]
    lappend ::handoff::calls [list $name $args $result]
    return $result
}
set outside_procs {}
foreach file [lsort -unique $outside_files] {
    set before [info procs ::*]
    uplevel #0 [list source $file]
    foreach name [info procs ::*] {
        if {$name in $before} continue
        set name [string trimleft $name :]
        rename ::$name ::handoff::real::$name
        interp alias {} ::$name {} ::handoff::record $name
        lappend outside_procs $name
    }
}
read_sdc $expanded
puts "handoff: $mode constraints read, [llength $::handoff::calls] calls of sign-off's procedures"

# A pin object is written as the pin that it names, and checked to name exactly that one.
proc literal {word} {
    if {![regexp {^_[0-9a-f]+_p_Pin$} $word]} {
        if {[regexp {[\s\[\]\$\{\}\\;"]} $word]} { error "handoff_sdc: can't write the word {$word}" }
        return $word
    }
    set name [get_full_name $word]
    set found [get_pins $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
        error "handoff_sdc: get_pins {$name} does not find that one pin"
    }
    return "\[get_pins {$name}\]"
}

# Clock arrival at a pin, midway between early and late, at one corner.
proc pin_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return [format %.3f [expr {($early + $late) / 2}]]
}

proc value_text {call} {
    lassign $call name arguments result
    set words [lmap word $result { literal $word }]
    if {[llength $words] == 1} { return [lindex $words 0] }
    return "\[list [join $words]\]"
}

proc call_note {call} {
    global handoff_roles
    lassign $call name arguments result
    set words {}
    foreach word $result {
        if {[regexp {_p_Pin$} $word]} { set word [get_full_name $word] }
        lappend words $word
    }
    set note "# $name $arguments gave $words"
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        set pin [lindex $words $at+1]
        append note ", clock arrival [join [lmap role $handoff_roles { string cat [pin_arrival $pin $clock $role] " ns $role" }] {, }]"
    }
    return $note
}

# SUBSTITUTION
set pattern "\\\[([join $outside_procs |])((?:\\s+\[^\\\[\\\]\\s\]+)*)\\\]"
set calls $::handoff::calls
set written {}
foreach line $lines {
    set notes {}
    while {$outside_procs ne {} && [regexp -indices $pattern $line whole name_range argument_range]} {
        if {![llength $calls]} { error "handoff_sdc: more calls in the text than were made" }
        set calls [lassign $calls call]
        set name [string range $line {*}$name_range]
        set arguments [string trim [string range $line {*}$argument_range]]
        if {[lindex $call 0] ne $name || [lindex $call 1] ne $arguments} {
            error "handoff_sdc: the text calls $name $arguments where $call was made"
        }
        lappend notes [call_note $call]
        set line [string replace $line {*}$whole [value_text $call]]
    }
    regexp {^\s*} $line indent
    foreach note $notes { lappend written $indent$note }
    lappend written $line
}
if {[llength $calls]} { error "handoff_sdc: [llength $calls] calls are not in the text" }

set text [join $written \n]
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*source\s} $line]} { error "handoff_sdc: the written constraints still source a file: $line" }
    foreach word [concat clock_tree_built $outside_procs] {
        if {[regexp "\\m$word\\M" $line]} { error "handoff_sdc: the written constraints still hold '$word': $line" }
    }
}

set channel [open [sdc_file $mode] w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from [relative $source_file] and the files that it sources,"
puts $channel "# on the final layout with the slow, typical and fast corners and their SPEFs. Do not edit."
puts $channel $text
close $channel
puts "handoff: wrote [sdc_file $mode]"
