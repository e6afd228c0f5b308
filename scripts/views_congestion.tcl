source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(VIEWS_STAGE)
set out_dir [file normalize $::env(VIEWS_OUT)]
file mkdir $out_dir

# DESIGN
# The routed DEF gives the placement that the route stage routed globally. Its detailed wires are
# dropped, so that the global router starts from an empty grid, as the stage did.
set ::clock_tree_built 1
read_libraries
read_physical_libraries
read_def $build_dir/$stage/$design.def
read_sdc $flow_sdc
set_wire_values
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GRID USAGE
# The router writes capacity and usage of every gcell and layer into the gcell grid, and counts
# the tracks that blockages and the layer adjustments take as used. grid_usage lists for every
# gcell its capacity and usage summed over the horizontal layers, then over the vertical ones.
set tech [[ord::get_db] getTech]
set directions {HORIZONTAL VERTICAL}
set layers {}
set first [[$tech findLayer [lindex $route_layers 0]] getRoutingLevel]
set last [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last} {
        lappend layers $layer
    }
}
proc grid_usage {} {
    global block layers directions
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set table {}
    for {set y 0} {$y < $rows} {incr y} {
        for {set x 0} {$x < $columns} {incr x} {
            set row [list $x $y]
            foreach direction $directions {
                set capacity 0.0
                set usage 0.0
                foreach layer $layers {
                    if {[$layer getDirection] ne $direction} continue
                    set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
                    set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
                }
                lappend row $capacity $usage
            }
            lappend table $row
        }
    }
    return $table
}

# BLOCKED TRACKS
# A route of a single net whose pins lie within 2 um leaves the blocked tracks in the grid, and
# at most one track of its own.
set lone ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]]} continue
    set box [$net getTermBBox]
    if {[$box dx] < [dbu 2.0] && [$box dy] < [dbu 2.0]} { set lone [$net getName]; break }
}
if {$lone eq ""} { error "no net with all its pins within 2 um" }
set_nets_to_route [get_nets $lone]
global_route -allow_congestion
set blocked [grid_usage]

# ALL NETS
set_nets_to_route [get_nets *]
tee -file $out_dir/global_route.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $out_dir/overflow.rpt]
set routed [grid_usage]

set grid [$block getGCellGrid]
set file [open $out_dir/gcells.tsv w]
puts $file [join [list grid [microns [lindex [$grid getGridX] 1]] [llength [$grid getGridX]] [llength [$grid getGridY]]] \t]
foreach direction $directions {
    set names [lmap layer $layers { if {[$layer getDirection] ne $direction} continue; $layer getName }]
    puts $file [join [concat [list layers [string tolower $direction]] $names] \t]
}
puts $file "# x y  horizontal: capacity blocked used  vertical: capacity blocked used (tracks)"
foreach before $blocked after $routed {
    lassign $before x y h_capacity h_blocked v_capacity v_blocked
    lassign $after x y h_capacity h_used v_capacity v_used
    puts $file [join [list $x $y $h_capacity $h_blocked $h_used $v_capacity $v_blocked $v_used] \t]
}
close $file

set file [open $out_dir/macros.tsv w]
set die [$block getDieArea]
puts $file [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $file
puts "views: gcell usage of $stage written to $out_dir (blocked tracks from the route of $lone)"
