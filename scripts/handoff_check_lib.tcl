set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source $script_dir/handoff_common.tcl

# INPUTS
# A session times the ports either of the flat block (CHECK_SIDE flat) or of a test top that
# holds the block as one Liberty cell with every port wired straight to its own (CHECK_SIDE top).
set side $::env(CHECK_SIDE)
set role $::env(CHECK_CORNER)
set out_dir [file normalize $::env(CHECK_DIR)]
set liberty [file normalize [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : [liberty_file $role]}]]
set netlist $handoff_dir/verilog/$design.physical.v
set constraints [sdc_file func]
if {$side eq "flat"} {
    require_files $netlist [spef_file $role] $constraints
} elseif {$side eq "top"} {
    require_files $netlist $liberty $constraints
} else {
    puts "FAIL inputs: CHECK_SIDE is $side, not flat or top"
    exit 1
}
file mkdir $out_dir

# CONSTRAINTS
# Both sides get the func mode's clocks, case analysis, loads, derates, port budgets and the
# false paths that name ports alone. Each budget counts from the clock's edge at its port, since
# the top has no register pin to count from. The derates must apply at the top too, because the
# view's checks carry the block's derates but its clock-to-output arcs are written without them.
# Drivers, the exceptions between registers and the resets' bound are left out on both sides. A
# Liberty check arc holds the clock latency, which that bound ignores.
set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load
          set_timing_derate set_input_delay set_output_delay set set_false_path}
set port_variables {}
set lines {}
set channel [open $constraints]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command ni $kept} continue
    if {$command eq "set_case_analysis" && ![string match {*get_ports*} $line]} continue
    if {$command eq "set"} {
        if {[string match {*all_registers*} $line]} continue
        if {[regexp {^\s*set\s+(\S+)\s+\[get_ports\s} $line -> name]} { lappend port_variables $name }
    }
    if {$command eq "set_false_path"} {
        set names [lmap {match name} [regexp -all -inline {\$(\w+)} $line] { set name }]
        if {![llength $names] || [llength [lmap name $names { if {$name in $port_variables} continue; set name }]]} continue
    }
    lappend lines [regsub {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {}]
}
close $channel
set port_sdc $out_dir/ports_${side}_$role.sdc
set channel [open $port_sdc w]
puts $channel "# Written by scripts/handoff_check_lib.tcl from [file tail $constraints] for the $side side."
puts $channel [join $lines \n]
close $channel
if {[llength [regexp -all -inline {set_input_delay} [join $lines]]] == 0} {
    puts "FAIL constraints: no port budget was kept from $constraints"
    exit 1
}

# DESIGN
if {$side eq "flat"} {
    read_corner_libraries $role
    read_verilog $netlist
    link_design $design
    read_sdc $port_sdc
    read_spef [spef_file $role]
} else {
    read_liberty $liberty
    set ports {}
    set declarations {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend ports $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    if {![llength $ports]} {
        puts "FAIL netlist: no port declarations in $netlist"
        exit 1
    }
    set top_file $out_dir/top_$role.v
    set channel [open $top_file w]
    puts $channel "// Written by scripts/handoff_check_lib.tcl: $design as one cell, every port wired straight through."
    puts $channel "module handoff_top ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel " $design u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top_file
    link_design handoff_top
    read_sdc $port_sdc
}

# PORT TIMING
# The worst setup and hold slack of the paths from each input and to each output.
proc port_slack {port delay} {
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $direction [get_ports $port] -path_delay $delay -format end -digits 4
    }
    set worst ""
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set ports [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]]
set table [open $out_dir/${side}_$role.tsv w]
puts $table "port\tsetup\thold"
foreach port $ports {
    puts $table "$port\t[port_slack $port max]\t[port_slack $port min]"
}
close $table
puts "handoff_check_lib: $side $role, [llength $ports] ports timed into $out_dir/${side}_$role.tsv"
