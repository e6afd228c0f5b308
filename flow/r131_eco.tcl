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
set patch_lines {}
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
    lappend patch_lines [list $inst $iterm $net_name]
}
close $patch

# Nets whose pins the patch changes: their wiring is routed again.
set touched_names [dict create]
foreach line $patch_lines {
    lassign $line inst iterm net_name
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set touched_names [$old getName] 1 }
    if {$net_name ne "-"} { dict set touched_names $net_name 1 }
}

# HELD WIRING
# The detailed router moves neighbouring nets to make room (trial record). In held mode every
# untouched net with wiring on Metal5 or above, and every clock net, gets its wiring copied into
# special wiring, which both routers leave as it is, and its own wire is set aside until the
# patch's nets are routed. The other nets may move on Metal1 to Metal4.
proc on_held_layer {layer} {
    return [expr {[$layer getRoutingLevel] >= $::eco_first_held_level}]
}
set eco_first_held_level [[[ord::get_db_tech] findLayer $eco_first_held_layer] getRoutingLevel]
set held {}
if {$eco_route_mode eq "held"} {
    set shape_iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        set keep [expr {[$net getSigType] eq "CLOCK"}]
        odb::dbWireShapeItr_begin $shape_iterator $wire
        while {[odb::dbWireShapeItr_next $shape_iterator $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[on_held_layer [$via getTopLayer]]} { set keep 1 }
                lappend boxes [list $via {*}[$shape getViaXY]]
            } else {
                if {[on_held_layer [$shape getTechLayer]]} { set keep 1 }
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {!$keep} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box $boxes { odb::dbSBox_create $swire {*}$box NONE }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    puts "held: [expr {[llength $held] / 2}] nets keep their wiring"
}

global_route -start_incremental
set touched [dict create]
set hold_again [dict create]
foreach line $patch_lines {
    lassign $line inst iterm net_name
    # Spares, revision cells and their tie nets are don't-touch, so that no repair takes them;
    # they are released for the edit and held again after it.
    set old [$iterm getNet]
    set objects [list $inst]
    if {$old ne "NULL"} { lappend objects $old }
    foreach object $objects {
        if {[$object isDoNotTouch]} { $object setDoNotTouch 0; dict set hold_again $object 1 }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    if {$net_name ne "-"} {
        # A new net whose name holds a bit index is a scalar of that name, escaped as the
        # database holds the netlist's own such nets, so that the netlist writer makes no bus of it.
        set escaped [string map {[ \\[ ] \\]} $net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [$block findNet $escaped] }
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $escaped] }
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0; dict set hold_again $net 1 }
        $iterm connect $net
        dict set touched $net_name $net
    }
}
dict for {object value} $hold_again { $object setDoNotTouch 1 }
puts "patch: [llength $patch_lines] pins moved, [dict size $touched] nets touched"

# The touched nets lose their wires and stay on the lower four metals, so that Metal5 and the top
# metals keep their masks.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_net_routing -layers $eco_route_layers [dict values $touched]
write_verilog -remove_cells $fill_cells $build_dir/$stage/$design.patched.v

# ROUTE
global_route -end_incremental
set top_layer [expr {$eco_route_mode eq "held" ? [lindex [split $eco_route_layers -] end] : [lindex $route_layers end]}]
detailed_route -output_drc [stage_report $stage drc.rpt] -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
foreach {net wire} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file [stage_report $stage antenna.rpt]

# CHECKS AND REPORTS
set overflow_report [stage_report route global_route.rpt]
source [file join [file dirname [info script]] routed_report.tcl]
source [file join [file dirname [info script]] r131_report.tcl]
