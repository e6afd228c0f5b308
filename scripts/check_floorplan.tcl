source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# INPUTS
# A placed DEF and the regions that the floorplan stage wrote beside its own checkpoint.
set def_file $build_dir/place/$design.def
if {[info exists ::env(CHECK_DEF)]} { set def_file [file normalize $::env(CHECK_DEF)] }
set start_file $build_dir/scan_swap/$design.def
if {[info exists ::env(CHECK_START_DEF)]} { set start_file [file normalize $::env(CHECK_START_DEF)] }
set region_file $build_dir/floorplan/regions.txt
if {[info exists ::env(CHECK_REGIONS)]} { set region_file [file normalize $::env(CHECK_REGIONS)] }
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? [file normalize $::env(CHECK_LIMITS)] : "$repo_dir/signoff/$design.limits.toml"}]
# A metal revision's patch names the spare flops that it uses. The routed DEF that shows them is
# judged on its scan chains and wiring alone (CHECK_ITEMS), since the other items hold for the
# placement, which the revision keeps.
set patch_file ""
if {[info exists ::env(CHECK_PATCH)]} { set patch_file [file normalize $::env(CHECK_PATCH)] }
set items {}
if {[info exists ::env(CHECK_ITEMS)]} { set items $::env(CHECK_ITEMS) }
foreach file [concat [list $def_file $start_file $region_file $limits_file] [expr {$patch_file eq "" ? {} : [list $patch_file]}]] {
    if {![file readable $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}
set used_flops {}
if {$patch_file ne ""} {
    set number 0
    set patch_lines 0
    foreach line [split [read [set file [open $patch_file]]] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        incr patch_lines
        set fields [split $line \t]
        if {[llength $fields] != 4 || [lindex $fields 0] ni {spare base revision}} {
            puts "FAIL inputs: $patch_file line $number not read"
            exit 1
        }
        if {[lindex $fields 0] eq "spare" && [regexp {^spare_c[0-9]{3}_sdfrbpq_[0-9]+$} [lindex $fields 1]]} {
            dict set used_flops [lindex $fields 1] 1
        }
    }
    close $file
    if {!$patch_lines} {
        puts "FAIL inputs: $patch_file holds no patch line"
        exit 1
    }
}
read_physical_libraries
read_def $def_file
set block [ord::get_db_block]
set failures 0
set results {}

proc result {name pass text} {
    global failures results items
    if {[llength $items] && $name ni $items} return
    if {!$pass} { incr failures }
    lappend results [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Cells of the synthesized netlist carry a unit prefix. Lockups are part of the scan netlist. Any
# other cell was added by layout (repair buffers, the scan enable tree, ties).
proc from_netlist {name} {
    return [expr {[regexp {^u_[a-z0-9_]+[./]} $name] || [string match scan_lockup_* $name]}]
}

set regions {}
set keepouts {}
foreach line [split [read [set file [open $region_file]]] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line kind name x1 y1 x2 y2
    switch $kind {
        core {}
        region { dict lappend regions $name [list $x1 $y1 $x2 $y2] }
        merger { set merger_box [list $x1 $y1 $x2 $y2] }
        keepout { lappend keepouts [list $name $x1 $y1 $x2 $y2] }
        default { error "unknown line in $region_file: $line" }
    }
}
close $file

set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
lassign $die_box die_left die_bottom die_right die_top

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst } elseif {![$master isFiller]} { lappend cells $inst }
}
set expected_orient {}
foreach channel $row_channels orient $row_orients { dict set expected_orient $channel $orient }
set macro_area 0.0
set halo_area 0.0
set bad_orient {}
set bad_grid {}
set bad_order {}
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_step [$row_site getWidth]
set row_step [$row_site getHeight]
set core [$block getCoreArea]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set width [microns [$box getDX]]
    set height [microns [$box getDY]]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
    if {![regexp {^u_ch([0-3])[./]([a-z0-9_]+)[./]} $name -> channel unit]} {
        lappend bad_order "$name has no channel"
        continue
    }
    if {[$inst getOrient] ne [dict get $expected_orient $channel]} {
        lappend bad_orient "$name [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        lappend bad_grid $name
    }
    dict set row_x $channel $unit [$box xMin]
    dict lappend row_pin_edge $channel [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
}
foreach channel $row_channels {
    set xs [lmap unit $row_order {expr {[dict exists $row_x $channel $unit] ? [dict get $row_x $channel $unit] : -1}}]
    if {-1 in $xs || $xs ne [lsort -integer $xs]} { lappend bad_order "channel $channel" }
    set edges [dict get $row_pin_edge $channel]
    if {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges] > $row_step} { lappend bad_order "channel $channel pin edges" }
}
result macros [expr {[llength $macros] == 4 * [llength $row_channels]}] "[llength $macros] SRAMs"
result macro_orientation [expr {![llength $bad_orient]}] [expr {[llength $bad_orient] ? $bad_orient : "rows [join $row_orients { }] from north to south"}]
result macro_order [expr {![llength $bad_order]}] [expr {[llength $bad_order] ? $bad_order : "[join $row_order { }] west to east, pin edges aligned"}]
result macro_grid [expr {![llength $bad_grid]}] [expr {[llength $bad_grid] ? $bad_grid : "on the manufacturing and site grid"}]

# UTILIZATION
# Starting utilization counts the cells of the scan netlist as placement gets it, from the DEF of
# the scan swap, since placement's repairs remove and resize netlist cells. The rest counts every
# placed cell.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set netlist_area 0.0
set start_cells 0
set in_components 0
set file [open $start_file]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts "FAIL inputs: $start_file names the unknown cell $master_name"
        exit 1
    }
    if {[$master isBlock]} continue
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr start_cells
}
close $file
if {!$start_cells} {
    puts "FAIL inputs: $start_file has no cells"
    exit 1
}
set placed_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set placed_area [expr {$placed_area + $area}]
    set centre_x($inst) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y($inst) [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cell_area($inst) $area
}
set free_area [expr {$core_area - $macro_area - $halo_area}]
set starting [expr {$netlist_area / $free_area}]
result starting_utilization [expr {abs($starting - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f %% (target %.1f %%), %.1f %% with layout's cells" [expr {100 * $starting}] \
    [expr {100 * $target_utilization}] [expr {100 * $placed_area / $free_area}]]

set table {}
dict for {name boxes} $regions {
    set room 0.0
    foreach box $boxes {
        set room [expr {$room + [overlap $box $box]}]
        foreach keepout $keepouts { set room [expr {$room - [overlap $box [lrange $keepout 1 end]]}] }
    }
    set used 0.0
    foreach inst $cells {
        foreach box $boxes {
            if {[inside $centre_x($inst) $centre_y($inst) $box]} {
                set used [expr {$used + $cell_area($inst)}]
                break
            }
        }
    }
    set share [expr {$room > 0 ? $used / $room : 0.0}]
    lappend table [format "  %-12s %10.0f um2 free %10.0f um2 cells %5.1f %%" $name $room $used [expr {100 * $share}]]
    # The rows regions hold only the wrappers along the pin edges, and the east column its buses.
    if {$name ni {rows01 rows23 east_column} && $share > $region_utilization_max} {
        lappend dense "$name [format %.1f [expr {100 * $share}]] %"
    }
}
result region_utilization [expr {![info exists dense]}] [expr {[info exists dense] ? $dense : \
    "bands and channel blocks at most [expr {100 * $region_utilization_max}] %"}]

# KEEP-OUTS
# Each macro needs a soft blockage over its halo. Cells of the netlist stay out of halos, gaps
# and the west slot, and only the merger's cells stand in the east column.
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set unguarded {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    set covered 0.0
    foreach soft $soft_boxes { set covered [expr {$covered + [overlap $halo $soft]}] }
    if {$covered < 0.999 * [overlap $halo $halo]} { lappend unguarded [$inst getName] }
}
# The strip of a halo along a macro's pin edge holds the wrapper's registers, and a few other
# cells there are tolerated. Gaps, the rest of the halos, the room between two rows, the west
# slot and the east column take no cell of the netlist, but for the merger's in its box.
set halos {}
set pin_strips {}
foreach inst $macros {
    set box [$inst getBBox]
    regsub {[./][^./]+$} [$inst getName] {} wrapper
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set x2 [expr {[microns [$box xMax]] + $macro_halo}]
    set y1 [expr {[microns [$box yMin]] - $macro_halo}]
    set y2 [expr {[microns [$box yMax]] + $macro_halo}]
    if {[$inst getOrient] eq "MX"} {
        lappend pin_strips [list $wrapper $x1 [microns [$box yMax]] $x2 $y2]
        set y2 [microns [$box yMax]]
    } else {
        lappend pin_strips [list $wrapper $x1 $y1 $x2 [microns [$box yMin]]]
        set y1 [microns [$box yMin]]
    }
    lappend halos [list $wrapper $x1 $y1 $x2 $y2]
}
proc in_any {x y boxes} {
    foreach box $boxes {
        if {[inside $x $y [lrange $box 1 end]]} { return [lindex $box 0] }
    }
    return ""
}
set intruders {}
set examples {}
set strip_cells 0
foreach inst $cells {
    set name [$inst getName]
    if {![from_netlist $name]} continue
    set x $centre_x($inst)
    set y $centre_y($inst)
    set where ""
    set wrapper [in_any $x $y $pin_strips]
    if {$wrapper ne ""} {
        if {[string first "$wrapper." $name] != 0 && [string first "$wrapper/" $name] != 0} { incr strip_cells }
    } elseif {[in_any $x $y $halos] ne ""} {
        set where halo
    } elseif {[set kind [in_any $x $y $keepouts]] in {west_slot island}} {
        set where $kind
    }
    set in_column [inside $x $y [lindex [dict get $regions east_column] 0]]
    if {$in_column != [regexp {^u_merge[./]} $name]} { set where east_column }
    if {$where ne ""} {
        dict incr intruders $where
        if {[llength $examples] < 3} { lappend examples $name }
    }
}
set row_hits {}
lassign $row_cut_margin cut_x cut_y
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_rect [list [microns [$row_box xMin]] [microns [$row_box yMin]] [microns [$row_box xMax]] [microns [$row_box yMax]]]
    foreach inst $macros {
        set box [$inst getBBox]
        set guard [list [expr {[microns [$box xMin]] - $cut_x + 0.01}] [expr {[microns [$box yMin]] - $cut_y + 0.01}] \
            [expr {[microns [$box xMax]] + $cut_x - 0.01}] [expr {[microns [$box yMax]] + $cut_y - 0.01}]]
        if {[overlap $row_rect $guard] > 0} { lappend row_hits [$row getName] }
    }
}
set allowed [expr {int($keepout_intruders_max * [llength $cells])}]
result halos [expr {![llength $unguarded] && ![llength $row_hits]}] [expr {[llength $unguarded] || [llength $row_hits] ? \
    "unguarded $unguarded, rows over macros [lsort -unique $row_hits]" : "soft blockage over every halo and gap, rows clear of macros"}]
result keepout_cells [expr {![dict size $intruders]}] \
    [expr {[dict size $intruders] ? "netlist cells in keep-outs: $intruders, such as $examples" : "none in gaps, halos, between rows, in the west slot or east column"}]
result pin_edge_cells [expr {$strip_cells <= $allowed}] "$strip_cells cells of other units along the pin edges (at most $allowed)"

# PINS
proc port_side {bterm} {
    global die_left die_bottom die_right die_top
    set sides {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer ""
        foreach shape [$bpin getBoxes] { set layer [[$shape getTechLayer] getName] }
        if {[microns [$box xMin]] <= $die_left + 0.001} { lappend sides west:$layer }
        if {[microns [$box xMax]] >= $die_right - 0.001} { lappend sides east:$layer }
        if {[microns [$box yMax]] >= $die_top - 0.001} { lappend sides north:$layer }
        if {[microns [$box yMin]] <= $die_bottom + 0.001} { lappend sides south:$layer }
    }
    return $sides
}
set port_sides {
    {^(adc_ch[0-3]|shot_trig|clk_smp|rst_smp_n)(\[|$)} west
    {^(ret_data|ret_valid|ret_ready)(\[|$)} east
    {^(apb_[a-z]+|pclk|presetn)(\[|$)} north
    {^(tap_[a-z]+|tck|trst_n|scan_[a-z]+)(\[|$)} south
}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set side ""
    foreach {pattern edge} $port_sides { if {[regexp $pattern $name]} { set side $edge } }
    set found [port_side $bterm]
    set layer [lindex [split [lindex $found 0] :] 1]
    if {$side eq "" || [llength $found] != 1 || [lindex [split $found :] 0] ne $side || $layer ni {Metal3 Metal4}} {
        lappend misplaced "$name $found"
        continue
    }
    # Samples beside their own channel's band, and the clock in the shared strip between channels 1
    # and 2.
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band ""
    if {[regexp {^adc_ch([0-3])\[} $name -> channel]} { set band channel$channel }
    if {$name eq "clk_smp"} { set band strip }
    if {$band ne ""} {
        set near 0
        foreach box [dict get $regions $band] {
            if {$y >= [lindex $box 1] && $y <= [lindex $box 3]} { set near 1 }
        }
        if {!$near} { lappend misplaced "$name y [format %.1f $y] off $band" }
    }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "$signal_ports ports on their edges, Metal3 or Metal4"}]

set tap_count {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} continue
    foreach side [port_side $bterm] { dict incr tap_count "$net $side" }
}
set expected_taps [dict create "VDD north:TopMetal2" 3 "VSS north:TopMetal2" 3 "VDD south:TopMetal2" 2 "VSS south:TopMetal2" 2]
set taps_right [expr {[dict size $tap_count] == [dict size $expected_taps]}]
dict for {key count} $expected_taps {
    if {![dict exists $tap_count $key] || [dict get $tap_count $key] != $count} { set taps_right 0 }
}
result supply_taps $taps_right [expr {[dict size $tap_count] ? $tap_count : "none"}]

# SCAN CHAINS
# Each chain is traced through its scan data pins from scan_in to scan_out.
# The scan pins that a net reaches through buffers, and the ports it reaches. A routed layout
# also has hold delay cells and repair's inverter pairs on the chains.
proc scan_loads {net} {
    global scan_masters lockup_master
    set pins {}
    set ports {}
    set level [list $net]
    set seen {}
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "SCD" && [$master getName] in $scan_masters) || ($pin eq "D" && [$master getName] eq $lockup_master)} {
                    lappend pins $iterm
                } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} [$master getName] -> kind]} {
                    set out [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                    if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set level $next
    }
    return [list $pins $ports]
}

set scan_masters [dict values $scan_twins]
set chain_lengths {}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan input"
        continue
    }
    set net [$port getNet]
    set length 0
    set previous_root ""
    set after_lockup 0
    set last ""
    set reached_out 0
    while {$net ne "NULL"} {
        lassign [scan_loads $net] pins ports
        if {$out_name in $ports} { set reached_out 1 }
        if {[llength $pins] > 1} { lappend chain_faults "chain $chain forks after [$net getName]" }
        if {![llength $pins]} break
        set inst [[lindex $pins 0] getInst]
        if {[info exists on_chain($inst)]} {
            lappend chain_faults "chain $chain meets chain $on_chain($inst)"
            break
        }
        set on_chain($inst) $chain
        if {[[$inst getMaster] getName] eq $lockup_master} {
            set held 0
            set reset_net [[$inst findITerm RESET_B] getNet]
            if {$reset_net ne "NULL"} {
                foreach iterm [$reset_net getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { set held 1 }
                }
            }
            if {!$held} { lappend chain_faults "[$inst getName] is not held out of reset" }
            set after_lockup 1
        } else {
            set root [clock_source [[$inst findITerm CLK] getNet]]
            if {$previous_root ne "" && $root ne $previous_root && !$after_lockup} {
                lappend chain_faults "chain $chain changes clock at [$inst getName] without a lockup"
            }
            set previous_root $root
            set after_lockup 0
            set last $inst
            incr length
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$reached_out} { lappend chain_faults "chain $chain does not reach $out_name" }
    incr stitched $length
    lappend chain_lengths $length
    if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
}
set scan_flops 0
set spare_flops 0
set used_spare_flops 0
set unscanned_tap 0
foreach name [dict keys $used_flops] {
    if {[$block findInst $name] eq "NULL"} { lappend chain_faults "$name of the patch is not in the layout" }
}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    # A spare flop stays off the chains until a fix uses it, its scan input on a spare tie net. A
    # flop that the patch uses stays off them too, its scan enable also on a spare tie net.
    if {[string match spare_c* [$inst getName]] && $master_name in $scan_masters} {
        set tied {}
        foreach pin {SCD SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [string match spare_c*_low_* [$net getName]]} { lappend tied $pin }
        }
        if {[dict exists $used_flops [$inst getName]]} {
            if {[info exists on_chain($inst)]} {
                lappend chain_faults "[$inst getName] of the patch is on chain $on_chain($inst)"
            } elseif {$tied ne {SCD SCE}} {
                lappend chain_faults "[$inst getName] of the patch has [expr {[llength $tied] ? "only $tied" : "neither SCD nor SCE"}] on a spare tie net"
            } else {
                incr used_spare_flops
            }
            continue
        }
        if {"SCD" in $tied} {
            incr spare_flops
            continue
        }
    }
    if {$master_name in $scan_masters} {
        incr scan_flops
        if {[regexp $scan_exclude [$inst getName]]} { lappend chain_faults "[$inst getName] is scanned" }
    } elseif {[dict exists $scan_twins $master_name] && ![regexp $scan_exclude [$inst getName]]} {
        lappend chain_faults "[$inst getName] was not swapped"
    }
}
if {$stitched != $scan_flops} { lappend chain_faults "$stitched of $scan_flops scan flops on the chains" }
if {[llength $chain_lengths] == $scan_chains && [tcl::mathfunc::min {*}$chain_lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$chain_lengths]) / [tcl::mathfunc::min {*}$chain_lengths] - 1}]
    if {$spread > $scan_balance} { lappend chain_faults [format "lengths spread %.1f %%" [expr {100 * $spread}]] }
} else {
    set spread 1.0
    lappend chain_faults "not all $scan_chains chains traced"
}
set off_chains "$spare_flops spare flops"
if {$patch_file ne ""} { append off_chains " and $used_spare_flops used spare flops" }
result scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [lrange $chain_faults 0 5] : \
    [format "%d chains of %s flops (spread %.1f %%), %s off the chains" $scan_chains [join $chain_lengths /] \
        [expr {100 * $spread}] $off_chains]}]

# ROUTING LAYERS
# Signals stay on Metal1 to the specification's top layer, in the settings and in any wire.
set limits [read [set file [open $limits_file]]]
close $file
if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} { set top_layer "" }
set tech [[ord::get_db] getTech]
set top_level [expr {$top_layer eq "" ? -1 : [[$tech findLayer $top_layer] getRoutingLevel]}]
set layer_faults {}
lassign $route_layers low_layer high_layer
if {$top_level < 0} { lappend layer_faults "no top_layer in the limits" }
if {[[$tech findLayer $high_layer] getRoutingLevel] > $top_level} { lappend layer_faults "settings reach $high_layer" }
if {[[$tech findLayer $low_layer] getRoutingLevel] < 1} { lappend layer_faults "settings start below Metal1" }
# Signal wires, once routed, are read from the DEF's NETS section.
set text [read [set file [open $def_file]]]
close $file
set start [string first "\nNETS " $text]
set high_layers {}
if {$start >= 0} {
    set nets_text [string range $text $start [string first "\nEND NETS" $text $start]]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
        set pattern [format {[ ](\+ )?(ROUTED|NEW|FIXED|COVER) %s } [$layer getName]]
        if {[regexp $pattern $nets_text]} { lappend high_layers [$layer getName] }
    }
}
if {[llength $high_layers]} { lappend layer_faults "signal wires on $high_layers" }
result routing_layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? $layer_faults : "signals on $low_layer to $high_layer, limit $top_layer"}]

# VERDICT
puts "floorplan and scan check of $def_file"
puts [join $results \n]
if {![llength $items] || "region_utilization" in $items} {
    puts "region utilization after placement:"
    puts [join $table \n]
}
if {$failures} {
    puts "FLOORPLAN CHECK FAILED ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
