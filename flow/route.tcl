source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# SRAM READ REGISTERS
# The repair after global route moved the data-out flops up to 210 um from their pins (sram-2),
# so they are fixed from here on.
if {$capture_rows > 0} {
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] ne $macro} { [$load getInst] setPlacementStatus FIRM }
            }
        }
    }
}

# GLOBAL ROUTE
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# TIMING REPAIR
# Long wires of the global routes slow some paths that met after the tree, so setup is repaired
# again with a margin for extraction, and the design is routed afresh.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin

# SPARE TOP-UP
set spare_step route
source $flow_dir/spares.tcl

# CLOCK ROOT
# The tree builder put the clk_smp root buffer 70 um below the pin (route-12), and the router
# then drew the pin's net that far along the die edge at the layer's own width, outside the
# trunk's rule. The root is moved level with the pin here, after the repair, so that the
# placement and repair before it stay as they were (moved after the tree, it changed the repair
# and the gap mouths overflowed by 3 tracks); the legalization below gives it a free site.
set clock_port [$block findBTerm clk_smp]
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set roots [lmap iterm [[$clock_port getNet] getITerms] {$iterm getInst}]
if {[llength $roots] != 1} { error "clk_smp drives [llength $roots] cells, not one root buffer" }
set root [lindex $roots 0]
set root_x [lindex [$root getLocation] 0]
set root_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] <= $root_x && $root_x < [$box xMax]} { set root_row $row }
}
if {$root_row eq ""} { error "no row level with the clk_smp pin at the root's x" }
$root setOrient [$root_row getOrient]
$root setLocation $root_x [[$root_row getBBox] yMin]
detailed_placement
lassign [$root getLocation] root_x root_y
puts "clock root [$root getName] at ([microns $root_x], [microns $root_y]), level with the clk_smp pin (y [microns $pin_y])"
tee -file [stage_report route global_route.rpt] [list global_route -guide_file [stage_report route $design.guide] \
    -congestion_report_file [stage_report route congestion.rpt] -allow_congestion -verbose]

# OVERFLOW OF THE FINAL ROUTE
# A global route that stores no congestion marker leaves the previous route's markers in the
# congestion report (route-13), so the gcells over capacity are read from the router's grid. An
# empty grid means that the router wrote no usage, and stops the stage rather than read as zero.
set tech [[ord::get_db] getTech]
set first_level [[$tech findLayer [lindex $route_layers 0]] getRoutingLevel]
set last_level [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]
set gcell_grid [$block getGCellGrid]
set edges_x [concat [$gcell_grid getGridX] [[$block getDieArea] xMax]]
set edges_y [concat [$gcell_grid getGridY] [[$block getDieArea] yMax]]
set over_capacity {}
set total_capacity 0.0
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $first_level || $level > $last_level} continue
    set direction [string tolower [$layer getDirection]]
    for {set y 0} {$y < [llength $edges_y] - 1} {incr y} {
        for {set x 0} {$x < [llength $edges_x] - 1} {incr x} {
            set capacity [$gcell_grid getCapacity $layer $x $y]
            set usage [$gcell_grid getUsage $layer $x $y]
            set total_capacity [expr {$total_capacity + $capacity}]
            if {$usage <= $capacity} continue
            lappend over_capacity [list [$layer getName] $direction $x $y $capacity $usage \
                [microns [lindex $edges_x $x]] [microns [lindex $edges_y $y]] \
                [microns [lindex $edges_x $x+1]] [microns [lindex $edges_y $y+1]]]
        }
    }
}
if {$total_capacity == 0} { error "the gcell grid holds no capacity after the final global route" }
set table [open [stage_report route overflow_final.tsv] w]
puts $table [join {layer direction x y capacity usage x_min y_min x_max y_max} \t]
foreach row $over_capacity { puts $table [join $row \t] }
puts $table "count\t[llength $over_capacity]"
close $table

# A trial stops here: the global route after the tree, its timing and its congestion.
if {[info exists ::env(FLOW_ROUTE_GLOBAL_ONLY)]} {
    define_report_scenes route_global
    estimate_parasitics -global_routing
    set summary ""
    set final 0
    foreach line [split [read [set file [open [stage_report route global_route.rpt]]]] \n] {
        if {[string match "*Final congestion report*" $line]} { set final 1 }
        if {$final && [regexp {^(Layer |Total |Metal[1-5] )} $line]} { append summary "$line\n" }
    }
    close $file
    append summary "slack at global route (ns):\n[slack_table]\n"
    report_wire_length -net * -global_route -summary > [stage_report route_global wire_length.rpt]
    append summary [string trim [read [set file [open [stage_report route_global wire_length.rpt]]]]]\n
    close $file
    foreach mode $report_modes {
        report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -format full_clock_expanded \
            > [stage_report route_global timing_$mode.rpt]
    }
    set report [open [stage_report route_global route_global.rpt] w]
    puts -nonewline $report $summary
    close $report
    puts -nonewline $summary
    save_stage route_global
    exit
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# FILL
# Plain fill cells only: the decap cells break the kit's Metal1 spacing rule. Placed before
# detailed routing, they are routed around.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [stage_report route drc.rpt] -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex $route_layers end] -verbose 1
check_antennas -report_file [stage_report route antenna.rpt]

# CHECKS AND REPORTS
set stage route
set overflow_report [stage_report route global_route.rpt]
source [file join [file dirname [info script]] routed_report.tcl]
