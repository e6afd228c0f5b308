source [file join [file dirname [info script]] settings.tcl]
open_stage scan_swap
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_top [microns [[$block getDieArea] yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 join the TopMetal1 straps through narrow via stacks, so that the stacks take
# few Metal2 to Metal5 tracks. TopMetal2 crosses the core, and a wide pair runs along each of
# the north and south edges to carry the taps' current to the straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 4}]

set wide_spacing 5.0                ;# TopMetal2 beside a strap wider than 5 um
set edge_pitch [expr {$tm2_edge_width + $wide_spacing}]
set edge_inset [expr {$tm2_edge_width / 2}]   ;# core edge to the outer strap
set edge_zone [expr {$edge_inset + 2 * $tm2_edge_width + 2 * $wide_spacing}]
set core_height [expr {$core_top - $core_bottom}]
set strap_sets [expr {int(floor(($core_height - 2 * $edge_zone - $tm2_pitch / 2 - $tm2_width) / $tm2_pitch)) + 1}]
set strap_offset [expr {($core_height - ($strap_sets - 1) * $tm2_pitch - $tm2_pitch / 2) / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $strap_offset \
    -number_of_straps $strap_sets
# Offsets give the centre of the first strap, VSS. The outer strap of each edge pair is VDD on
# the north edge and VSS on the south edge.
set outer_centre [expr {$edge_inset + $tm2_edge_width / 2}]
foreach offset [list [expr {$core_height - $outer_centre - $edge_pitch}] $outer_centre] {
    add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_edge_width -spacing $wide_spacing \
        -pitch $core_height -offset $offset -starts_with GROUND -number_of_straps 2
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply pins run upright on Metal4. Metal5 straps cross every one of them at a pitch
# below the height of the shortest pin, and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_macro_width -pitch $m5_macro_pitch -offset [expr {$m5_macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report [stage_report pdn failed_vias.rpt]

# TAPS
# Ten TopMetal2 pins on the die edge, each over a TopMetal1 strap of its own net. A tap of the
# inner net of an edge pair passes the outer strap through a gap cut into it. The gap lies over
# a strap of the inner net, where the outer strap has no vias.
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
            if {[$sbox getDY] > [$sbox getDX]} { lappend centres [microns [$sbox xCenter]] }
        }
    }
    return [lsort -real -unique $centres]
}

proc edge_strap {net layer y_low y_high} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
            if {abs([microns [$sbox yMin]] - $y_low) < 0.01 && abs([microns [$sbox yMax]] - $y_high) < 0.01} {
                return $sbox
            }
        }
    }
    error "no $layer strap of $net from $y_low to $y_high"
}

set top_layer [$tech findLayer TopMetal2]
foreach net {VDD VSS} kind {POWER GROUND} {
    set supply [$block findNet $net]
    set pin($net) [$block findBTerm $net]
    if {$pin($net) eq "NULL"} { set pin($net) [odb::dbBTerm_create $supply $net] }
    $pin($net) setSigType $kind
    $pin($net) setIoType INOUT
    $pin($net) setSpecial
    set strap_x($net) [strap_centres $net TopMetal1]
}
set tap_list {}
foreach {edge nets} $tap_sites {
    # Each tap reaches to the middle of its own strap.
    if {$edge eq "north"} {
        set outer VDD
        set reach(VDD) [expr {$core_top - $outer_centre}]
        set reach(VSS) [expr {$reach(VDD) - $edge_pitch}]
        set die_edge $die_top
    } else {
        set outer VSS
        set reach(VSS) [expr {$core_bottom + $outer_centre}]
        set reach(VDD) [expr {$reach(VSS) + $edge_pitch}]
        set die_edge 0.0
    }
    set outer_box [edge_strap $outer TopMetal2 [expr {$reach($outer) - $tm2_edge_width / 2}] \
        [expr {$reach($outer) + $tm2_edge_width / 2}]]
    set count [llength $nets]
    set gaps {}
    set index 0
    foreach net $nets {
        set goal [expr {$core_left + ($index + 0.5) * ($core_right - $core_left) / $count}]
        set best [lindex $strap_x($net) 0]
        foreach x $strap_x($net) { if {abs($x - $goal) < abs($best - $goal)} { set best $x } }
        set x1 [expr {$best - $tap_width / 2}]
        set x2 [expr {$best + $tap_width / 2}]
        lassign [lsort -real [list $reach($net) $die_edge]] y1 y2
        if {$net ne $outer} { lappend gaps [expr {$x1 - $wide_spacing}] [expr {$x2 + $wide_spacing}] }
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire $top_layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
        set bpin [odb::dbBPin_create $pin($net)]
        odb::dbBox_create $bpin $top_layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        $bpin setPlacementStatus FIRM
        lappend tap_list [list $net $edge [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $tap_width [expr {$y2 - $y1}]]
        incr index
    }
    # Cut the gaps into the outer strap.
    set swire [$outer_box getSWire]
    set y1 [$outer_box yMin]
    set y2 [$outer_box yMax]
    set start [$outer_box xMin]
    set finish [$outer_box xMax]
    odb::dbSBox_destroy $outer_box
    foreach {gap_left gap_right} [lsort -real $gaps] {
        odb::dbSBox_create $swire $top_layer $start $y1 [dbu $gap_left] $y2 STRIPE
        set start [dbu $gap_right]
    }
    odb::dbSBox_create $swire $top_layer $start $y1 $finish $y2 STRIPE
}

# CHECKS
set summary ""
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_report pdn $net.grid.rpt]
    append summary "$net grid joined, [llength [$pin($net) getBPins]] taps\n"
}
set taps [open [stage_report pdn taps.txt] w]
puts $taps "# net edge x y width height (um), centres"
foreach tap $tap_list { puts $taps $tap }
close $taps
append summary [format "TopMetal1 %.2f um at %.1f um, TopMetal2 %.2f um at %.1f um (%d sets), edge pairs %.2f um\n" \
    $tm1_width $tm1_pitch $tm2_width $tm2_pitch $strap_sets $tm2_edge_width]
set report [open [stage_report pdn pdn.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary

save_stage pdn
