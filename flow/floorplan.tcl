source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# NETLIST
read_physical_libraries
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# The core is sized for the scan netlist, so each flop that the scan step will swap is counted
# at the area of its scan twin.
foreach region {channel0 channel1 channel2 channel3 north south east middle} { set cell_area($region) 0.0 }
set macros {}
set flops_to_swap 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $scan_twins $master_name] && ![regexp $scan_exclude $name]} {
        set twin [$db findMaster [dict get $scan_twins $master_name]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        incr flops_to_swap
    }
    set region [region_of $name]
    set cell_area($region) [expr {$cell_area($region) + $area}]
}
set scan_cell_area [tcl::mathop::+ {*}[lmap {region area} [array get cell_area] {set area}]]

# MACRO ROWS
# Each channel has one row of four SRAMs, found by master and by the unit in their path.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_object [$lib findSite $site] }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set macro_area 0.0
set halo_area 0.0
foreach channel $row_channels {
    set row {}
    foreach unit $row_order {
        set found {}
        foreach inst $macros {
            if {[regexp "^u_ch$channel\[./\]$unit\[./\]" [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            error "channel $channel has [llength $found] SRAMs under $unit, not one"
        }
        lappend row [lindex $found 0]
    }
    set row_macros($channel) $row
}
foreach inst $macros {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
}
if {[llength $macros] != 4 * [llength $row_channels]} {
    error "the netlist has [llength $macros] SRAMs, not [expr {4 * [llength $row_channels]}]"
}
set row_length [expr {3 * $macro_gap}]
set macro_height 0.0
foreach inst $row_macros(0) {
    set row_length [expr {$row_length + [microns [[$inst getMaster] getWidth]]}]
}
foreach inst $macros {
    set macro_height [expr {max($macro_height, [microns [[$inst getMaster] getHeight]])}]
}

# OUTLINE
# A pair band holds two rows back to back, a halo on each side of each row, and two rows of
# slack for putting the macros on the row grid.
set core_area [expr {$scan_cell_area / $target_utilization + $macro_area + $halo_area}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set min_width [expr {$west_slot + $row_length + $macro_halo + $east_block_min + $east_column}]
if {$core_width < $min_width} {
    puts "WARNING: core widened from [format %.1f $core_width] to [format %.1f $min_width] um for the SRAM rows"
    set core_width $min_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
# A grade keeps the outline of the block that it replaces in the chip (core_size, um).
if {[info exists core_size]} {
    lassign $core_size core_width core_height
    puts [format "core held at %.2f x %.2f um (%.1f %% starting utilization by the cell area)" $core_width $core_height \
        [expr {100 * $scan_cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]]
}
set pair_height [expr {ceil((2 * $macro_height + 4 * $macro_halo) / $row_height + 2) * $row_height}]

# BANDS
# Each region gets its own cells at one common density. Channel N owns its logic band and the
# block east of its row. The room between two rows behind the shorter macros is kept free of
# cells: it is reached only through the gaps, which it would crowd with wires.
set east_block_width [expr {$core_width - $east_column - $west_slot - $row_length - $macro_halo}]
foreach pair {0 1} {
    set pair_room($pair) [expr {$east_block_width * $pair_height / 2}]
}
set band_names {north channel0 channel12 channel3 south}
set band_cells(north) $cell_area(north)
set band_cells(channel0) $cell_area(channel0)
set band_cells(channel12) [expr {$cell_area(channel1) + $cell_area(channel2) + $cell_area(middle)}]
set band_cells(channel3) $cell_area(channel3)
set band_cells(south) $cell_area(south)
set band_room(north) 0.0
set band_room(channel0) $pair_room(0)
set band_room(channel12) [expr {$pair_room(0) + $pair_room(1)}]
set band_room(channel3) $pair_room(1)
set band_room(south) 0.0
foreach band $band_names { set band_width($band) [expr {$core_width - $east_column}] }
set band_width(north) $core_width
set band_width(south) $core_width
set logic_height [expr {$core_height - 2 * $pair_height}]
set fixed {}
for {set pass 0} {$pass < 3} {incr pass} {
    set free_height $logic_height
    set need 0.0
    foreach band $band_names {
        if {$band in $fixed} {
            set free_height [expr {$free_height - $band_height($band)}]
        } else {
            set free_height [expr {$free_height + $band_room($band) / $band_width($band)}]
            set need [expr {$need + $band_cells($band) / $band_width($band)}]
        }
    }
    set band_density [expr {$need / $free_height}]
    foreach band $band_names {
        if {$band in $fixed} continue
        set band_height($band) [expr {($band_cells($band) / $band_density - $band_room($band)) / $band_width($band)}]
        if {$band in {north south} && $band_height($band) < $shared_band_min} {
            set band_height($band) $shared_band_min
            lappend fixed $band
        }
    }
}
# Band edges go on the row grid, and the shared middle band takes what rounding leaves.
set rounded 0.0
foreach band {north channel0 channel3 south} {
    set rows [expr {$band in {north south} ? ceil($band_height($band) / $row_height) : round($band_height($band) / $row_height)}]
    set band_height($band) [expr {$rows * $row_height}]
    set rounded [expr {$rounded + $band_height($band)}]
}
set band_height(channel12) [expr {$logic_height - $rounded}]
# A grade keeps the bands, and with them the pins, of the block that it replaces (band_held, um).
if {[info exists band_held]} {
    foreach {band height} $band_held { set band_height($band) $height }
    set band_height(channel12) [expr {$logic_height - [tcl::mathop::+ {*}[lmap {band height} $band_held {set height}]]}]
}

# DIE AND ROWS
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# Band edges from north to south, in die coordinates.
set y [expr {$margin_y + $core_height}]
foreach band {north channel0 pair01 channel12 pair23 channel3 south} {
    set height [expr {[string match pair* $band] ? $pair_height : $band_height($band)}]
    set band_top($band) $y
    set y [expr {$y - $height}]
    set band_bottom($band) $y
}
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set column_left [expr {$core_right - $east_column}]

# The shared band holds channel 1 over channel 2, with a strip between them beside the clock,
# reset and trigger pins.
set shared_rows [expr {round($band_height(channel12) / $row_height)}]
set channel2_rows [expr {($shared_rows - $shared_strip_rows) / 2}]
set band_top(channel1) $band_top(channel12)
set band_bottom(channel2) $band_bottom(channel12)
set band_top(channel2) [expr {$band_bottom(channel12) + $channel2_rows * $row_height}]
set band_bottom(channel1) [expr {$band_top(channel2) + $shared_strip_rows * $row_height}]
set band_top(shared) $band_bottom(channel1)
set band_bottom(shared) $band_top(channel2)

# MACROS
# The upper row of a pair is mirrored so that its pins face north, the lower row keeps its pins
# south, and each row runs west to east in the order of the data flow.
set first_x [expr {$core_left + ceil($west_slot / $site_width) * $site_width}]
# A grade may open the channel block inside the row, after the unit block_after, and leave an
# east block of east_block_keep um between the last macro's halo and the east column. The last
# macro then stands against that east block.
if {[info exists block_after]} {
    set last [lindex $row_macros(0) end]
    set last_width [microns [[$last getMaster] getWidth]]
    set last_x [expr {$column_left - $east_block_keep - $macro_halo - $last_width}]
    set last_x [expr {$core_left + floor(($last_x - $core_left) / $site_width) * $site_width}]
}
foreach channel $row_channels orient $row_orients pair {pair01 pair01 pair23 pair23} {
    set x $first_x
    foreach inst $row_macros($channel) {
        if {[info exists block_after] && $inst eq [lindex $row_macros($channel) end]} { set x $last_x }
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {$orient eq "MX"} {
            set y [expr {$band_top($pair) - $macro_halo - $height}]
            set y [expr {$margin_y + floor(($y - $margin_y) / $row_height) * $row_height}]
        } else {
            set y [expr {$band_bottom($pair) + $macro_halo}]
            set y [expr {$margin_y + ceil(($y - $margin_y) / $row_height) * $row_height}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set x [expr {$core_left + ceil(($x + $width + $macro_gap - $core_left) / $site_width) * $site_width}]
    }
}
cut_rows -halo_width_x [lindex $row_cut_margin 0] -halo_width_y [lindex $row_cut_margin 1]

# KEEP-OUTS
# Halos, and the gaps that two halos make, are soft: the global placer keeps logic out, and
# later buffers may still be legalized there.
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list halo [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
foreach {top bottom} $row_channels {
    foreach upper $row_macros($top) lower $row_macros($bottom) { lappend row_pairs $upper $lower }
}
foreach {upper lower} $row_pairs {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set island_bottom [expr {[microns [$lower_box yMax]] + $macro_halo}]
    set island_top [expr {[microns [$upper_box yMin]] - $macro_halo}]
    # The island spans the halos too, or a strip as wide as a halo is left open beside it, in
    # the gap where the wires between the bands pass.
    if {$island_top > $island_bottom} {
        lappend keepouts [list island [expr {[microns [$upper_box xMin]] - $macro_halo}] $island_bottom \
            [expr {[microns [$upper_box xMax]] + $macro_halo}] $island_top]
    }
}
# A gap wider than two halos is kept free of cells between them too, for the wires that pass.
foreach channel $row_channels {
    foreach left [lrange $row_macros($channel) 0 end-1] right [lrange $row_macros($channel) 1 end] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set gap_left [expr {[microns [$left_box xMax]] + $macro_halo}]
        set gap_right [expr {[microns [$right_box xMin]] - $macro_halo}]
        if {$gap_right - $gap_left > $macro_gap} continue
        if {$gap_right > $gap_left} {
            lappend keepouts [list island $gap_left \
                [expr {min([microns [$left_box yMin]], [microns [$right_box yMin]]) - $macro_halo}] $gap_right \
                [expr {max([microns [$left_box yMax]], [microns [$right_box yMax]]) + $macro_halo}]]
        }
    }
}
set slot_right [expr {$first_x - $macro_halo}]
foreach pair {pair01 pair23} {
    lappend keepouts [list west_slot $core_left $band_bottom($pair) $slot_right $band_top($pair)]
}

# The merger sits in the middle of the east column, beside the return pins, in a box sized to its
# cells. The rest of the column is kept for the buses that run along it.
set merger_height [expr {$cell_area(east) / $merger_density / $east_column}]
set merger_height [expr {ceil($merger_height / $row_height) * $row_height}]
if {[info exists merger_held]} { set merger_height $merger_held }
set merger_bottom [expr {($band_top(channel12) + $band_bottom(channel12) - $merger_height) / 2}]
set merger_bottom [expr {$margin_y + round(($merger_bottom - $margin_y) / $row_height) * $row_height}]
set merger_top [expr {$merger_bottom + $merger_height}]
lappend keepouts [list east_column $column_left $band_top(south) $core_right $merger_bottom]
lappend keepouts [list east_column $column_left $merger_top $core_right $band_bottom(north)]
foreach keepout $keepouts {
    lassign $keepout kind x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu [expr {max($x1, $core_left)}]] [dbu [expr {max($y1, $margin_y)}]] \
        [dbu [expr {min($x2, $core_right)}]] [dbu [expr {min($y2, $margin_y + $core_height)}]]]
    $blockage setSoft
}
# PIN EDGES
# Outside each macro's halo on its pin edge, a band is kept at half density. Global routing
# was one Metal2 track short in a few gcells there, where pin wires and the band's own wires
# meet against the halo.
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set x2 [expr {[microns [$box xMax]] + $macro_halo}]
    if {[$inst getOrient] eq "MX"} {
        set y1 [expr {[microns [$box yMax]] + $macro_halo}]
        set y2 [expr {$y1 + $pin_edge_band}]
    } else {
        set y2 [expr {[microns [$box yMin]] - $macro_halo}]
        set y1 [expr {$y2 - $pin_edge_band}]
    }
    set blockage [odb::dbBlockage_create $block [dbu [expr {max($x1, $core_left)}]] [dbu $y1] \
        [dbu [expr {min($x2, $core_right)}]] [dbu $y2]]
    $blockage setMaxDensity [expr {100.0 * $pin_edge_density}]
}

# CHANNEL REGIONS
# Each channel's band and its own east block, fenced for global placement only. The place stage
# lifts them before legalization, since the tree, repair and port cells join no group and the
# legalizer keeps them out of every fence.
set block_left 0.0
foreach inst $macros { set block_left [expr {max($block_left, [microns [[$inst getBBox] xMax]] + $macro_halo)}] }
set east_left $block_left
set pair_middle(pair01) [expr {($band_top(pair01) + $band_bottom(pair01)) / 2}]
set pair_middle(pair23) [expr {($band_top(pair23) + $band_bottom(pair23)) / 2}]
set channel_boxes(0) [list [list $core_left $band_bottom(channel0) $column_left $band_top(channel0)] \
    [list $east_left $pair_middle(pair01) $column_left $band_top(pair01)]]
set channel_boxes(1) [list [list $core_left $band_bottom(channel1) $column_left $band_top(channel1)] \
    [list $east_left $band_bottom(pair01) $column_left $pair_middle(pair01)]]
set channel_boxes(2) [list [list $core_left $band_bottom(channel2) $column_left $band_top(channel2)] \
    [list $east_left $pair_middle(pair23) $column_left $band_top(pair23)]]
set channel_boxes(3) [list [list $core_left $band_bottom(channel3) $column_left $band_top(channel3)] \
    [list $east_left $band_bottom(pair23) $column_left $pair_middle(pair23)]]
# With the channel block inside the row (block_after), each channel also owns its half of that
# block, between the halos of the macros on either side.
if {[info exists block_after]} {
    set at [lsearch -exact $row_order $block_after]
    set block_left [expr {[microns [[[lindex $row_macros(0) $at] getBBox] xMax]] + $macro_halo}]
    set block_right [expr {[microns [[[lindex $row_macros(0) [expr {$at + 1}]] getBBox] xMin]] - $macro_halo}]
    foreach channel {0 1 2 3} {
        lassign [lindex $channel_boxes($channel) 1] x1 y1 x2 y2
        lappend channel_boxes($channel) [list $block_left $y1 $block_right $y2]
    }
}
# Each channel's sample capture has a box of its own at the west end of the band, beside its
# samples' pins and the window SRAMs that it writes.
set capture_right [expr {$core_left + ceil($capture_width / $site_width) * $site_width}]

# UNITS IN DATA-FLOW ORDER
# With unit_density set (a grade), each channel's band is cut west to east as the data moves:
# the channel's own box (window wrappers, channel registers, tracker and coefficient store), the
# correlator with the channel block, the back end (bins, background, threshold, peak picker)
# beside the background SRAM, and the front end (result FIFO and the rest of ch_front) at the east
# end with the east block. Each cut gives its units their cells' area over unit_density, and the
# channel's own box takes what is left west of the correlator.
proc unit_of {name} {
    if {[regexp {^u_ch[0-3][./]u_corr[./]} $name]} { return corr }
    if {[regexp {^u_ch[0-3][./]u_coef[./]u_ram[./]} $name] && $::coef_wrapper_with_corr} { return corr }
    if {[regexp {^u_ch[0-3][./]u_(binmax|bg|thr|peak)[./]} $name]} { return back }
    if {[regexp {^u_front[0-3][./]} $name] && ![regexp {^u_front[0-3][./]u_req[./]} $name]} { return front }
    return ""
}
proc channel_parts {channel x1 y1 x2 y2} {
    global unit_boxes
    if {![info exists unit_boxes($channel,channel)]} { return [list [list $x1 $y1 $x2 $y2]] }
    set parts {}
    foreach box $unit_boxes($channel,channel) {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
            lappend parts [list [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}] [expr {min($x2, $bx2)}] [expr {min($y2, $by2)}]]
        }
    }
    return $parts
}
if {![info exists coef_wrapper_with_corr]} { set coef_wrapper_with_corr 0 }
if {[info exists unit_density]} {
    foreach unit {corr back front} {
        set density($unit) [expr {[info exists unit_densities] && [dict exists $unit_densities $unit] ? \
            [dict get $unit_densities $unit] : $unit_density}]
    }
    foreach channel {0 1 2 3} { foreach unit {corr back front} { set unit_area($channel,$unit) 0.0 } }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set unit [unit_of $name]
        if {$unit eq "" || ![regexp {^u_(?:ch|front)([0-3])[./]} $name -> channel]} continue
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} { set master [$db findMaster [dict get $scan_twins [$master getName]]] }
        set unit_area($channel,$unit) [expr {$unit_area($channel,$unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    foreach channel {0 1 2 3} {
        lassign [lindex $channel_boxes($channel) 0] bx1 by1 bx2 by2
        lassign [lindex $channel_boxes($channel) 1] ex1 ey1 ex2 ey2
        lassign [lindex $channel_boxes($channel) 2] mx1 my1 mx2 my2
        set band_h [expr {$by2 - $by1}]
        set site_round {apply {{x} {expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}}}}
        set back_left $block_right
        set back_right [{*}$site_round [expr {$back_left + $unit_area($channel,back) / $density(back) / $band_h}]]
        set corr_band [expr {$unit_area($channel,corr) / $density(corr) - ($mx2 - $mx1) * ($my2 - $my1)}]
        set corr_left [{*}$site_round [expr {$block_right - max(0.0, $corr_band) / $band_h}]]
        set target_left [expr {$column_left - $target_width}]
        set unit_boxes($channel,channel) [list [list $capture_right $by1 $corr_left $by2]]
        set unit_boxes($channel,corr) [list [list $corr_left $by1 $block_right $by2] [list $mx1 $my1 $mx2 $my2]]
        set unit_boxes($channel,back) [list [list $back_left $by1 $back_right $by2]]
        set unit_boxes($channel,front) [list [list $back_right $by1 $column_left $by2] [list $ex1 $ey1 $target_left $ey2]]
        foreach unit {corr back front} {
            set room 0.0
            foreach box $unit_boxes($channel,$unit) { lassign $box x1 y1 x2 y2; set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}] }
            set unit_room($channel,$unit) $room
        }
    }
}
foreach channel {0 1 2 3} {
    set region [odb::dbRegion_create $block channel$channel]
    $region setRegionType EXCLUSIVE
    set region_area($channel) 0.0
    foreach box $channel_boxes($channel) {
        lassign $box x1 y1 x2 y2
        set region_area($channel) [expr {$region_area($channel) + ($x2 - $x1) * ($y2 - $y1)}]
        if {$x1 == $core_left} { set x1 $capture_right }
        if {$x1 == $east_left} { set x2 [expr {$column_left - $target_width}] }
        foreach part [channel_parts $channel $x1 $y1 $x2 $y2] {
            lassign $part x1 y1 x2 y2
            odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        }
    }
    set group(channel$channel) [odb::dbGroup_create $region channel$channel]
    if {[info exists unit_boxes($channel,channel)]} {
        foreach unit {corr back front} {
            set region [odb::dbRegion_create $block $unit$channel]
            $region setRegionType EXCLUSIVE
            foreach box $unit_boxes($channel,$unit) {
                lassign $box x1 y1 x2 y2
                odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
            }
            set group($unit$channel) [odb::dbGroup_create $region $unit$channel]
        }
    }
    # The APB request target stands by the east column, where the request bus comes down.
    lassign [lindex $channel_boxes($channel) 1] x1 y1 x2 y2
    set region [odb::dbRegion_create $block target$channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu [expr {$column_left - $target_width}]] [dbu $y1] [dbu $column_left] [dbu $y2]
    set group(target$channel) [odb::dbGroup_create $region target$channel]
    lassign [lindex $channel_boxes($channel) 0] x1 y1 x2 y2
    set region [odb::dbRegion_create $block capture$channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $core_left] [dbu $y1] [dbu $capture_right] [dbu $y2]
    set group(capture$channel) [odb::dbGroup_create $region capture$channel]
}

# The corner of each east block beside its channel's band, where the wires between the band and
# the block turn past the background SRAM, is kept at half density.
# With the channel block inside the row, both of its corners beside the band are kept so, and the
# east block's corner beside the last SRAM.
foreach channel {0 1 2 3} {
    set band_box [lindex $channel_boxes($channel) 0]
    foreach block_box [lrange $channel_boxes($channel) 1 end] {
        if {[lindex $block_box 3] <= [lindex $band_box 1]} {
            set y2 [lindex $block_box 3]
            set y1 [expr {$y2 - $block_corner}]
        } else {
            set y1 [lindex $block_box 1]
            set y2 [expr {$y1 + $block_corner}]
        }
        set corners [list [lindex $block_box 0]]
        if {[lindex $block_box 0] == $block_left && [info exists block_after]} {
            lappend corners [expr {[lindex $block_box 2] - $block_corner}]
        }
        foreach x1 $corners {
            set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu [expr {$x1 + $block_corner}]] [dbu $y2]]
            $blockage setMaxDensity [expr {100.0 * $pin_edge_density}]
        }
    }
}
# A grade's east block keeps its west strip (east_block_lane um) beside the last SRAM's halo at
# half density over its whole depth, for the wires between the band and the block.
if {[info exists east_block_lane] && $east_block_lane > 0} {
    foreach channel {0 1 2 3} {
        lassign [lindex $channel_boxes($channel) 1] x1 y1 x2 y2
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu [expr {$x1 + $east_block_lane}]] [dbu $y2]]
        $blockage setMaxDensity [expr {100.0 * $pin_edge_density}]
    }
}

set merger_region [odb::dbRegion_create $block merger]
$merger_region setRegionType EXCLUSIVE
odb::dbBox_create $merger_region [dbu $column_left] [dbu $merger_bottom] [dbu $core_right] [dbu $merger_top]
set group(east) [odb::dbGroup_create $merger_region merger]

# The TAP and the BIST controller sit in the south band under their pins.
set test_region [odb::dbRegion_create $block test]
$test_region setRegionType EXCLUSIVE
set test_left [expr {$core_left + round(($core_width - $test_length) / 2 / $site_width) * $site_width}]
odb::dbBox_create $test_region [dbu $test_left] [dbu $band_bottom(south)] [dbu [expr {$test_left + $test_length}]] \
    [dbu $band_top(south)]
set group(south) [odb::dbGroup_create $test_region test]

# The shared clk_smp registers, with their own APB request target, sit west of the APB.
set shared_region [odb::dbRegion_create $block shared]
$shared_region setRegionType EXCLUSIVE
odb::dbBox_create $shared_region [dbu [expr {$core_right - $apb_length - $shared_length}]] [dbu $band_bottom(north)] \
    [dbu [expr {$core_right - $apb_length}]] [dbu $band_top(north)]
set group(shared) [odb::dbGroup_create $shared_region shared]

# The APB sits at the east end of the north band. Its request bus to the four channels then
# passes the SRAM rows through the east blocks, which the gaps between the SRAMs can't carry.
set apb_region [odb::dbRegion_create $block apb]
$apb_region setRegionType EXCLUSIVE
odb::dbBox_create $apb_region [dbu [expr {$core_right - $apb_length}]] [dbu $band_bottom(north)] \
    [dbu $core_right] [dbu $band_top(north)]
set group(north) [odb::dbGroup_create $apb_region apb]

foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set region [region_of [$inst getName]]
    if {[regexp {^u_ch([0-3])[./]u_capture[./]} [$inst getName] -> channel]} { set region capture$channel }
    if {[regexp {^u_front([0-3])[./]u_req[./]} [$inst getName] -> channel]} { set region target$channel }
    if {[regexp {^u_smp_regs[./]} [$inst getName]]} { set region shared }
    if {[info exists unit_density] && [set unit [unit_of [$inst getName]]] ne ""} {
        regexp {^u_(?:ch|front)([0-3])[./]} [$inst getName] -> channel
        set region $unit$channel
    }
    if {[info exists group($region)]} { $group($region) addInst $inst }
}

# PINS
# Each group of ports is spread evenly over its stretch of edge, in the order of its bits.
proc place_pin_group {ports edge from to} {
    global hor_pin_layer ver_pin_layer die_width die_height
    set count [llength $ports]
    if {$count == 0} { error "no ports for the $edge edge between $from and $to" }
    set step [expr {($to - $from) / double($count)}]
    set layer [expr {$edge in {west east} ? $hor_pin_layer : $ver_pin_layer}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp "^($pattern)(\\\[\[0-9\]+\\\])?\$" $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}

# West: each channel's samples beside its logic band, channel 1 over channel 2 in the shared
# band, and the clock, reset and trigger at the middle of the shared band.
set west_middle [expr {($band_top(channel12) + $band_bottom(channel12)) / 2}]
set middle_ports [list {*}[ports_matching rst_smp_n] {*}[ports_matching clk_smp] {*}[ports_matching shot_trig]]
set middle_span [expr {[llength $middle_ports] * 10.0}]
place_pin_group $middle_ports west [expr {$west_middle - $middle_span / 2}] [expr {$west_middle + $middle_span / 2}]
place_pin_group [ports_matching adc_ch0] west $band_bottom(channel0) $band_top(channel0)
place_pin_group [ports_matching adc_ch1] west [expr {$west_middle + $middle_span}] $band_top(channel12)
place_pin_group [ports_matching adc_ch2] west $band_bottom(channel12) [expr {$west_middle - $middle_span}]
place_pin_group [ports_matching adc_ch3] west $band_bottom(channel3) $band_top(channel3)

# East: the return stream beside the merger.
place_pin_group [ports_matching {ret_data|ret_valid|ret_ready}] east $merger_bottom $merger_top

# North: the APB over the middle half of the edge, clock and reset at its centre.
set apb_ports [ports_matching {apb_psel|apb_penable|apb_pwrite|apb_paddr|apb_pstrb|apb_pwdata}]
set apb_ports [concat [lrange $apb_ports 0 [expr {[llength $apb_ports] / 2 - 1}]] \
    [ports_matching {pclk|presetn}] [lrange $apb_ports [expr {[llength $apb_ports] / 2}] end] \
    [ports_matching {apb_prdata|apb_pready|apb_pslverr|apb_irq}]]
place_pin_group $apb_ports north [expr {$core_left + $core_width / 4}] [expr {$core_right - $core_width / 4}]

# South: the TAP, then the scan controls and chains.
set test_ports [concat [ports_matching {tck|trst_n|tap_tms|tap_tdi|tap_tdo}] \
    [ports_matching {scan_en|scan_mode}] [ports_matching {scan_in|scan_out}]]
place_pin_group $test_ports south [expr {$core_left + $core_width / 3}] [expr {$core_right - $core_width / 3}]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a side: $unplaced" }

# REPORT
# Regions as boxes, for the placement report and the floorplan check. A region may have several
# boxes, and keep-outs are listed with their kind.
set column_top $band_bottom(north)
set column_bottom $band_top(south)
set regions [open [stage_report floorplan regions.txt] w]
puts $regions "# region|keepout NAME x1 y1 x2 y2 (um)"
puts $regions [format "core core %.3f %.3f %.3f %.3f" $core_left $margin_y $core_right [expr {$margin_y + $core_height}]]
foreach band {north south} {
    puts $regions [format "region %s %.3f %.3f %.3f %.3f" $band $core_left $band_bottom($band) $core_right $band_top($band)]
}
foreach channel {0 1 2 3} {
    foreach box $channel_boxes($channel) { puts $regions [format "region channel%s %.3f %.3f %.3f %.3f" $channel {*}$box] }
}
puts $regions [format "region strip %.3f %.3f %.3f %.3f" $core_left $band_bottom(shared) $column_left $band_top(shared)]
foreach pair {pair01 pair23} {
    puts $regions [format "region rows%s %.3f %.3f %.3f %.3f" [string range $pair 4 end] $core_left $band_bottom($pair) $block_left $band_top($pair)]
    if {[info exists block_after]} {
        puts $regions [format "region rows%s %.3f %.3f %.3f %.3f" [string range $pair 4 end] $block_right $band_bottom($pair) $east_left $band_top($pair)]
    }
}
foreach key [lsort [array names unit_boxes]] {
    lassign [split $key ,] channel unit
    if {$unit eq "channel"} continue
    foreach box $unit_boxes($key) { puts $regions [format "region %s%s %.3f %.3f %.3f %.3f" $unit $channel {*}$box] }
}
puts $regions [format "region east_column %.3f %.3f %.3f %.3f" $column_left $column_bottom $core_right $column_top]
puts $regions [format "merger merger %.3f %.3f %.3f %.3f" $column_left $merger_bottom $core_right $merger_top]
foreach keepout $keepouts { puts $regions [format "keepout %s %.3f %.3f %.3f %.3f" {*}$keepout] }
close $regions

set summary "netlist $netlist\n"
append summary [format "cells %.0f um2 as scan netlist (%d flops to swap), macros %.0f um2, halos %.0f um2" \
    $scan_cell_area $flops_to_swap $macro_area $halo_area]\n
append summary [format "core %.2f x %.2f um, aspect %.3f, die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]\n
append summary [format "starting utilization %.1f %%" \
    [expr {100 * $scan_cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]]\n
append summary [format "pair bands %.2f um, east blocks %.2f um wide, band density %.1f %%" \
    $pair_height $east_block_width [expr {100 * $band_density}]]\n
foreach band $band_names {
    append summary [format "band %-9s %7.2f um  cells %9.0f um2\n" $band $band_height($band) $band_cells($band)]
}
foreach region [lsort [array names cell_area]] {
    append summary [format "cells %-9s %9.0f um2\n" $region $cell_area($region)]
}
append summary [format "shared band: channel 1 %.2f um, strip %.2f um, channel 2 %.2f um\n" \
    [expr {$band_top(channel1) - $band_bottom(channel1)}] [expr {$band_top(shared) - $band_bottom(shared)}] \
    [expr {$band_top(channel2) - $band_bottom(channel2)}]]
foreach channel {0 1 2 3} {
    append summary [format "region channel%d %9.0f um2, gross density %.1f %%\n" $channel $region_area($channel) \
        [expr {100 * $cell_area(channel$channel) / $region_area($channel)}]]
}
append summary [format "merger box %.2f um tall\n" $merger_height]
if {[info exists block_after]} {
    append summary [format "channel block %.2f to %.2f um, east block %.2f to %.2f um\n" $block_left $block_right $east_left $column_left]
}
foreach key [lsort [array names unit_room]] {
    lassign [split $key ,] channel unit
    append summary [format "unit %s%s %9.0f um2 of cells in %9.0f um2 (%.1f %%), band from x %.2f\n" $unit $channel \
        $unit_area($key) $unit_room($key) [expr {100 * $unit_area($key) / $unit_room($key)}] [lindex [lindex $unit_boxes($key) 0] 0]]
}
set report [open [stage_report floorplan floorplan.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary

save_stage floorplan
