# METAL REVISION 1
# The patch of eco/ on release 1.3's final database: spare cells and revision partners take the
# pins that it names, and only the nets whose pins changed are routed again. No cell is added,
# moved or resized.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] r131_settings.tcl]
set ::clock_tree_built 1
set stage r131_route
open_stage final
set block [ord::get_db_block]
file mkdir $build_dir/$stage

# PATCH
global_route -start_incremental
set touched [dict create]
set changed_pins 0
set patch [open $::env(FLOW_PATCH)]
foreach line [split [read $patch] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "patch: not four fields: $line" }
    lassign $fields kind name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    set spare [string match spare_c* $name]
    switch $kind {
        spare { if {!$spare} { error "patch: $name is not a spare cell" } }
        revision { if {![regexp {\.u_tie\d+(_alt)?$} $name]} { error "patch: $name is no revision cell" } }
        base { if {$spare} { error "patch: $name is a spare cell, not a base cell" } }
        default { error "patch: unknown kind $kind" }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    if {$net_name ne "-"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        $iterm connect $net
        dict set touched $net_name $net
    }
    incr changed_pins
}
close $patch
puts "patch: $changed_pins pins moved, [dict size $touched] nets touched"

# The touched nets lose their wires and stay on the lower four metals, so that Metal5 and the top
# metals keep their masks.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_net_routing -layers $eco_route_layers [dict values $touched]
global_route -end_incremental
write_verilog -remove_cells $fill_cells $build_dir/$stage/$design.patched.v

# ROUTE
detailed_route -output_drc [stage_report $stage drc.rpt] -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex $route_layers end] -verbose 1
check_antennas -report_file [stage_report $stage antenna.rpt]

# CHECKS AND REPORTS
set overflow_report [stage_report route global_route.rpt]
source [file join [file dirname [info script]] routed_report.tcl]
source [file join [file dirname [info script]] r131_report.tcl]
