# SPARE CELLS AND REVISION PARTNERS
# Sourced by the placement stage after the first legalization (spare_step place), and by the
# route stage after hold repair for a top-up (spare_step route). Every cell placed here is fixed,
# so that the next legalization moves the cells that it covers instead.

set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ROWS AND OBSTACLES
# Row segments by their lower edge, and the boxes that no spare may touch: blockages (the gaps,
# halos and pin-edge strips), fixed cells, and the floorplan's keep-outs and east column.
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [array names row_segments]]

set obstacle_tile [dbu 100.0]
array unset obstacles
array unset reserve
proc add_obstacle {x1 y1 x2 y2 {kind obstacles}} {
    global obstacle_tile
    upvar #0 $kind boxes
    for {set tx [expr {$x1 / $obstacle_tile}]} {$tx <= $x2 / $obstacle_tile} {incr tx} {
        for {set ty [expr {$y1 / $obstacle_tile}]} {$ty <= $y2 / $obstacle_tile} {incr ty} {
            lappend boxes($tx,$ty) [list $x1 $y1 $x2 $y2]
        }
    }
}
# Soft blockages (the gaps and halos) are stretched north and south into the bands, since a
# cluster at a gap's mouth crowds the wires into the gap (spare-3: two gcells over capacity
# there). They keep their width, which leaves the pockets between two gaps' ends open.
set margin [dbu $spare_gap_margin]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[$blockage isSoft]} {
        add_obstacle [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}] reserve
    }
}
# Each gap's mouths too: the wires between a band and the gap crowd there (spare-4: one gcell over
# capacity at a mouth beside a coefficient SRAM, with a cluster 40 um away).
set mouth [dbu $spare_mouth_margin]
array unset macro_rows
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    lappend macro_rows($edge) $box
}
foreach edge [array names macro_rows] {
    set boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macro_rows($edge)]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        add_obstacle [expr {[$left xMax] - $mouth}] [expr {min([$left yMin], [$right yMin]) - $mouth}] \
            [expr {[$right xMin] + $mouth}] [expr {max([$left yMax], [$right yMax]) + $mouth}] reserve
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach line [split [read [set file [open $build_dir/floorplan/regions.txt]]] \n] {
    lassign $line kind name x1 y1 x2 y2
    if {$kind eq "keepout" || ($kind eq "region" && $name eq "east_column")} {
        add_obstacle [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
}
close $file

# A box is free when rows cover it and it touches no obstacle.
proc box_free {x1 y1 x2 y2 {kinds {obstacles reserve}}} {
    global obstacle_tile row_segments row_height
    for {set y $y1} {$y < $y2} {incr y $row_height} {
        if {![info exists row_segments($y)]} { return 0 }
        set inside 0
        foreach segment $row_segments($y) {
            if {[lindex $segment 0] <= $x1 && $x2 <= [lindex $segment 1]} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    foreach kind $kinds {
        upvar #0 $kind boxes
        for {set tx [expr {$x1 / $obstacle_tile}]} {$tx <= $x2 / $obstacle_tile} {incr tx} {
            for {set ty [expr {$y1 / $obstacle_tile}]} {$ty <= $y2 / $obstacle_tile} {incr ty} {
                if {![info exists boxes($tx,$ty)]} continue
                foreach box $boxes($tx,$ty) {
                    lassign $box ox1 oy1 ox2 oy2
                    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { return 0 }
                }
            }
        }
    }
    return 1
}

# Places cells, packed into rows of at most a given width (first fit, widest first), in the free
# block nearest to a centre, fixes them and blocks their box for later clusters. The shapes are
# tried in turn: the given width within 60 um, one cell wide within 60 um, the given width within
# 200 um, all clear of the gap mouths, and last one cell wide within 60 um of the gaps' own ends,
# for the 20 um pockets where a gap crosses the room between two SRAM rows, which hold cells of
# the fronts.
proc pack_rows {cells width} {
    set rows {}
    foreach cell [lsort -integer -decreasing -command {apply {{a b} {
            expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells] {
        set cell_width [[$cell getMaster] getWidth]
        set placed 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] used members
            if {$used + $cell_width <= $width} {
                lset rows $index [list [expr {$used + $cell_width}] [concat $members [list $cell]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend rows [list $cell_width [list $cell]] }
    }
    return $rows
}

proc place_block {cells centre_x centre_y width} {
    global site_width row_height row_levels row_segments
    set narrow [tcl::mathfunc::max {*}[lmap cell $cells {[$cell getMaster] getWidth}]]
    foreach {shape_width radius kinds} [list $width 60.0 {obstacles reserve} $narrow 60.0 {obstacles reserve} \
            $width 200.0 {obstacles reserve} $narrow 60.0 obstacles] {
        set rows [pack_rows $cells $shape_width]
        set block_width [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
        set block_height [expr {[llength $rows] * $row_height}]
        set base_level [lindex $row_levels 0]
        set home_x [expr {$centre_x - $block_width / 2}]
        set home_row [expr {round(($centre_y - $block_height / 2.0 - $base_level) / double($row_height))}]
        set reach_sites [expr {[dbu $radius] / $site_width}]
        set reach_rows [expr {[dbu $radius] / $row_height}]
        set candidates {}
        for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
            for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx 4} {
                lappend candidates [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
            }
        }
        foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
            lassign $candidate distance dx dy
            set x1 [expr {($home_x / $site_width + $dx) * $site_width}]
            set y1 [expr {$base_level + ($home_row + $dy) * $row_height}]
            if {![box_free $x1 $y1 [expr {$x1 + $block_width}] [expr {$y1 + $block_height}] $kinds]} continue
            set y $y1
            foreach row $rows {
                set orient [lindex [lindex $row_segments($y) 0] 2]
                set x $x1
                foreach cell [lindex $row 1] {
                    $cell setOrient $orient
                    $cell setLocation $x $y
                    $cell setPlacementStatus FIRM
                    incr x [[$cell getMaster] getWidth]
                }
                incr y $row_height
            }
            add_obstacle $x1 $y1 [expr {$x1 + $block_width}] [expr {$y1 + $block_height}]
            return [list $x1 $y1 $block_width $block_height]
        }
    }
    return {}
}

# REVISION PARTNERS
if {$spare_step eq "place"} {
    # Each revision bit's tie cell gets one of the other value stacked in the next row at the same x,
    # output open. Both output pins then stand on one Metal2 track, 2.65 um apart, so that a metal
    # revision can move the bit's net from one to the other. The partner goes below a driver in an R0
    # row and above one in an MX row, and joins the driver's fence.
    set partners 0
    foreach driver $revision_ties {
        set other [expr {[[$driver getMaster] getName] eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set partner [odb::dbInst_create $block [$db findMaster $other] "[$driver getName]_alt"]
        set width [[$driver getMaster] getWidth]
        set box [$driver getBBox]
        set home_x [expr {[$box xMin] / $site_width}]
        set home_row [expr {round(double([$box yMin] - [lindex $row_levels 0]) / $row_height)}]
        set found 0
        # Both cells stay inside the driver's fence, where it has one.
        set fence {}
        if {[$driver getGroup] ne "NULL" && [[$driver getGroup] getRegion] ne "NULL"} {
            foreach fence_box [[[$driver getGroup] getRegion] getBoundaries] {
                lappend fence [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]]
            }
        }
        for {set distance 0} {$distance <= 150 && !$found} {incr distance} {
            for {set dy -$distance} {$dy <= $distance && !$found} {incr dy} {
                foreach dx [lsort -unique [list [expr {$distance - abs($dy)}] [expr {abs($dy) - $distance}]]] {
                    set y [expr {[lindex $row_levels 0] + ($home_row + $dy) * $row_height}]
                    set x [expr {($home_x + $dx) * $site_width}]
                    if {![info exists row_segments($y)]} continue
                    set orient [lindex [lindex $row_segments($y) 0] 2]
                    set partner_y [expr {$orient eq "R0" ? $y - $row_height : $y + $row_height}]
                    if {![box_free $x $y [expr {$x + $width}] [expr {$y + $row_height}]] || \
                        ![box_free $x $partner_y [expr {$x + $width}] [expr {$partner_y + $row_height}]]} continue
                    if {[llength $fence]} {
                        set inside 0
                        foreach fence_box $fence {
                            lassign $fence_box fx1 fy1 fx2 fy2
                            if {$x >= $fx1 && $x + $width <= $fx2 && min($y, $partner_y) >= $fy1 && max($y, $partner_y) + $row_height <= $fy2} {
                                set inside 1
                            }
                        }
                        if {!$inside} continue
                    }
                    foreach cell [list $driver $partner] cell_y [list $y $partner_y] {
                        $cell setOrient [lindex [lindex $row_segments($cell_y) 0] 2]
                        $cell setLocation $x $cell_y
                        $cell setPlacementStatus FIRM
                        add_obstacle $x $cell_y [expr {$x + $width}] [expr {$cell_y + $row_height}]
                    }
                    set found 1
                    break
                }
            }
        }
        if {!$found} { error "no free place for [$driver getName] and its partner" }
        set group [$driver getGroup]
        if {$group ne "NULL"} { $group addInst $partner }
        $partner setDoNotTouch 1
        incr partners
    }
}

# The remaining fences (APB, test, merger) take no spare.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}

if {$spare_step eq "place"} {
    # COVER
    # Cells of the units that a late fix touches are counted in square bins. Until every bin is
    # covered, the bin centre covering the most uncovered cells takes a cluster; a bin is covered
    # when all of it lies within the radius of the centre.
    set bin [dbu $spare_bin]
    array unset weight
    foreach inst [$block getInsts] {
        if {![regexp $spare_units [$inst getName]]} continue
        set box [$inst getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
        if {[info exists weight($key)]} { incr weight($key) } else { set weight($key) 1 }
    }
    set reach [expr {int(($spare_radius - $spare_bin) / $spare_bin)}]
    set offsets {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy [expr {abs($dx) - $reach}]} {$dy <= $reach - abs($dx)} {incr dy} { lappend offsets [list $dx $dy] }
    }
    proc cover_gain {key} {
        global offsets weight
        lassign $key bx by
        set gain 0
        foreach offset $offsets {
            set other "[expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]"
            if {[info exists weight($other)]} { incr gain $weight($other) }
        }
        return $gain
    }
    # Candidates wait in buckets by their last known gain, which only falls, so the first of the
    # highest bucket whose gain still holds is the best.
    array unset bucket
    foreach key [lsort -dictionary [array names weight]] {
        set gain [cover_gain $key]
        lappend bucket($gain) $key
    }
    set top [tcl::mathfunc::max {*}[array names bucket]]
    set centres {}
    while {[array size weight]} {
        while {![info exists bucket($top)] || ![llength $bucket($top)]} { incr top -1 }
        set best [lindex $bucket($top) 0]
        set bucket($top) [lrange $bucket($top) 1 end]
        set fresh [cover_gain $best]
        if {$fresh < $top} {
            if {$fresh > 0} { lappend bucket($fresh) $best }
            continue
        }
        lassign $best bx by
        foreach offset $offsets {
            set covered "[expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]"
            unset -nocomplain weight($covered)
        }
        lappend centres [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
    }
    puts "spare cells: [llength $centres] clusters cover the cells of the named units"
}

# CLUSTERS
# Every input is tied low, at most spare_tie_fanout to a tie cell, but the flops' clock: a flop
# with a tied clock pin is an unclocked register to the timer. All spare flops take their clock
# from one clock gate on tck whose enables are tied low, so the tree that the builder puts below
# it never switches, and tck's own tree gains one sink. Gates, ties and tie nets are don't-touch;
# the flops and the clock gate are not, since a don't-touch sink stops the tree builder.
set tie_master [$db findMaster $spare_tie]
set spare_clock_net [$block findNet spare_clock]
if {$spare_step eq "place"} {
    set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] spare_clock_gate]
    set spare_clock_net [odb::dbNet_create $block spare_clock]
    set gate_tie [odb::dbInst_create $block $tie_master spare_clock_tie]
    set gate_low [odb::dbNet_create $block spare_clock_low]
    [$gate findITerm CLK] connect [[$block findBTerm $spare_clock] getNet]
    [$gate findITerm GCLK] connect $spare_clock_net
    foreach pin {GATE SCE} { [$gate findITerm $pin] connect $gate_low }
    [$gate_tie findITerm L_LO] connect $gate_low
    $gate_tie setDoNotTouch 1
    $gate_low setDoNotTouch 1
    set tap [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_tap[./]}] 0]
    set box [[$block findInst $tap] getBBox]
    place_block [list $gate $gate_tie] [$box xMin] [$box yMin] [expr {[[$gate getMaster] getWidth] + [[$gate_tie getMaster] getWidth]}]
}
set clusters {}
proc add_cluster {centre_x centre_y} {
    global block db spare_mix spare_tie_fanout spare_block_rows site_width tie_master spare_clock_net spare_step
    global clusters late_clocks
    set prefix [format "spare_c%03d" [llength $clusters]]
    set cells {}
    set inputs {}
    set held {}
    foreach {master_name count} $spare_mix {
        regexp {^sg13g2_(.+)_[0-9]+$} $master_name -> kind
        for {set index 0} {$index < $count} {incr index} {
            set cell [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${kind}_$index"]
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    lappend inputs $iterm
                } elseif {$spare_step eq "place"} {
                    $iterm connect $spare_clock_net
                } else {
                    lappend late_clocks $iterm
                }
            }
            lappend cells $cell
        }
    }
    for {set start 0; set tie_index 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout; incr tie_index} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie_index"]
        set net [odb::dbNet_create $block "${prefix}_low_$tie_index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend cells $tie
        lappend held $net
    }
    foreach cell $cells {
        if {![regexp {dfrbp} [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
    }
    foreach net $held { $net setDoNotTouch 1 }
    set widths [lmap cell $cells {[$cell getMaster] getWidth}]
    set total [::tcl::mathop::+ {*}$widths]
    set width [expr {max([tcl::mathfunc::max {*}$widths], \
        $site_width * int(ceil(($total / double($spare_block_rows) + [dbu 2.0]) / $site_width)))}]
    set placed [place_block $cells $centre_x $centre_y $width]
    if {![llength $placed]} {
        # After repair a covered cell can stand in a pocket where no cluster fits, and the final
        # check reports it. Before that, every cluster must find room.
        if {$spare_step eq "place"} {
            error "no free place within 200 um of ([microns $centre_x], [microns $centre_y]) for [llength $cells] cells"
        }
        puts [format "spare cells: no room for a cluster near (%.1f, %.1f)" [microns $centre_x] [microns $centre_y]]
        foreach net $held { $net setDoNotTouch 0 }
        foreach cell $cells { $cell setDoNotTouch 0; odb::dbInst_destroy $cell }
        foreach net $held { odb::dbNet_destroy $net }
        set late_clocks [lrange $late_clocks 0 end-2]
        return ""
    }
    lassign $placed x1 y1 block_width block_height
    lappend clusters [list $prefix $x1 $y1 [expr {$x1 + $block_width}] [expr {$y1 + $block_height}] [llength $cells]]
    return $prefix
}
# TOP-UP
# A cluster moved to a free place, and cells moved by repair and the tree, can leave cells beyond
# the cover. Any such cell further than the limit from the farthest corner of every cluster gets
# a cluster of its own, centred on it.
proc top_up {limit} {
    global block spare_units clusters
    set added {}
    foreach inst [$block getInsts] {
        if {![regexp $spare_units [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach cluster $clusters {
            lassign $cluster name x1 y1 x2 y2
            set reach [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
            if {$nearest eq "" || $reach < $nearest} { set nearest $reach }
        }
        if {$nearest ne "" && $nearest <= [dbu $limit]} continue
        set prefix [add_cluster $x $y]
        if {$prefix ne ""} { lappend added $prefix }
    }
    return $added
}

if {$spare_step eq "place"} {
    foreach centre $centres { add_cluster {*}$centre }
    set first_pass [llength $clusters]
    top_up $spare_place_limit
    set summary "[llength $clusters] clusters ($first_pass by the cover), revision partners $partners"
} else {
    # The clusters of the placement stage, by the boxes of their cells.
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> name]} continue
        set box [$inst getBBox]
        if {[info exists extent($name)]} {
            lassign $extent($name) x1 y1 x2 y2 count
            set extent($name) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [incr count]]
        } else {
            set extent($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        }
    }
    foreach name [lsort [array names extent]] { lappend clusters [list $name {*}$extent($name)] }
    set first_pass [llength $clusters]
    set late_clocks {}
    top_up $spare_route_limit
    if {[llength $late_clocks]} { hang_on_leaves $late_clocks spare_clock_gate }
    set summary "[llength $clusters] clusters, [expr {[llength $clusters] - $first_pass}] added after repair"
}

set spare_report [open [stage_report $spare_step spares.txt] w]
puts $spare_report "# cluster x1 y1 x2 y2 (um) cells"
foreach cluster $clusters {
    lassign $cluster name x1 y1 x2 y2 count
    puts $spare_report [format "%s %.2f %.2f %.2f %.2f %d" $name [microns $x1] [microns $y1] [microns $x2] [microns $y2] $count]
}
close $spare_report
puts "spare cells: $summary"
