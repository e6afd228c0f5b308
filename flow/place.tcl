source [file join [file dirname [info script]] settings.tcl]
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

# REVISION BITS
# Each bit keeps its own tie cell and net, which repair would otherwise merge with a neighbour's.
set revision_ties {}
foreach inst [$block getInsts] {
    if {![regexp $revision_tie_names [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
    lappend revision_ties $inst
}
if {[llength $revision_ties] != 12} { error "[llength $revision_ties] revision tie cells, not 12" }

# SRAM READ REGISTERS
# Every flop that takes an SRAM data output stands in front of the pin that it captures, in the
# rows just outside the macro's pin edge, so that the macro drives a few microns of wire (SRAM
# read paths in the specification). Bits go round the nearest capture_rows rows in turn, since a
# one-port macro's outputs stand 11.24 um apart and the flop is 16.8 um wide. The flops are fixed
# for global placement, and leave their channel's group, whose region stops short of the pin edge.
# The data-out nets are the same nets as before, with the flop at the other end, so the wires
# from the flops to the channel logic take the routes that the macro's outputs took.
set capture_flops {}
if {$capture_rows > 0} {
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set macro_box [$macro getBBox]
        set pins_north [expr {[$macro getOrient] eq "MX"}]
        set edge [expr {$pins_north ? [$macro_box yMax] : [$macro_box yMin]}]
        set near {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
            set gap [expr {$pins_north ? [$box yMin] - $edge : $edge - [$box yMax]}]
            if {$gap >= 0} { lappend near [list $gap $row] }
        }
        set levels [lrange [lsort -integer -unique [lmap item $near {lindex $item 0}]] 0 [expr {$capture_rows - 1}]]
        if {[llength $levels] < $capture_rows} { error "[$macro getName]: fewer than $capture_rows rows outside its pin edge" }
        set captures {}
        foreach iterm [$macro getITerms] {
            if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                set flop [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] getName] ni [dict values $scan_twins]} {
                    error "[$macro getName]/[[$iterm getMTerm] getName] drives [$flop getName]/[[$load getMTerm] getName], not a flop's D"
                }
                lappend captures [list $pin_x $flop]
            }
        }
        set index 0
        array unset row_end
        foreach capture [lsort -integer -index 0 $captures] {
            lassign $capture pin_x flop
            # The row segment at this level nearest to the pin.
            set level [lindex $levels [expr {$index % $capture_rows}]]
            set row ""
            foreach item $near {
                lassign $item gap row_segment
                if {$gap != $level} continue
                set box [$row_segment getBBox]
                set off [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
                if {$row eq "" || $off < $best_off} { set row $row_segment; set best_off $off }
            }
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set width [[$flop getMaster] getWidth]
            set x [expr {[$box xMin] + $site * round(($pin_x - $width / 2.0 - [$box xMin]) / double($site))}]
            set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            # Never on top of the flop before it in the same row.
            if {[info exists row_end($row)] && $x < $row_end($row)} { set x $row_end($row) }
            set row_end($row) [expr {$x + $width}]
            if {$row_end($row) > [$box xMax]} { error "[$macro getName]: the capture flops overrun the row" }
            $flop setOrient [$row getOrient]
            $flop setLocation $x [$box yMin]
            $flop setPlacementStatus FIRM
            set group [$flop getGroup]
            if {$group ne "NULL"} { $group removeInst $flop }
            lappend capture_flops $flop
            incr index
        }
        puts [format "%s: %d data-out flops in the %d rows outside its pin edge" [$macro getName] [llength $captures] $capture_rows]
    }
    unset -nocomplain near levels captures row_segment row_end
}

# GLOBAL PLACEMENT
# Routability mode swells cells where the estimated routes crowd.
global_placement -timing_driven -routability_driven -density $place_density

# CHANNEL REGIONS
# Lifted before any cell is added or legalized: the channels' cells stay where global placement
# put them, and the new cells may go beside what they drive.
foreach group [$block getGroups] {
    if {[regexp {^((channel|capture|target|corr|back|front)[0-3]|shared)$} [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
    if {[regexp {^((channel|capture|target|corr|back|front)[0-3]|shared)$} [$region getName]]} { odb::dbRegion_destroy $region }
}

# CHANNEL CLOCK GATES
# Each channel's root gate goes to the centroid of the sinks of its gated clock, so that the
# tree below it is balanced from the start. The trunk from clk_smp reaches it later.
foreach gate [$block getInsts] {
    if {![regexp {^u_front([0-3])[./]u_cg[./]u_icg$} [$gate getName] -> channel]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} { error "the clock gate of channel $channel drives no sinks" }
    set master [$gate getMaster]
    $gate setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    lappend clock_gates $gate
    puts [format "clock gate of channel %s at %.1f %.1f um, %d sinks" $channel \
        [microns [expr {$sum_x / $sinks}]] [microns [expr {$sum_y / $sinks}]] $sinks]
}

# SCAN CHAINS
# Flops are shared out to the chains by place: each channel's flops go to two chains, split
# east and west at their median, and the shared flops fill every chain to the same length,
# nearest chain first. A chain crosses from one clock root to another only through a lockup
# latch, which is transparent while the launching clock is low.
set scan_masters [dict values $scan_twins]
set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster $lockup_master]

# Clock root of a register: the port or the clock gate that its clock net comes from, through
# buffers and inverters.
proc clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [list undriven $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} { return [list [$inst getName] $inverted] }
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    error "clock path longer than 32 cells"
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![info exists root_of($clock_net)]} { set root_of($clock_net) [join [clock_root $clock_net] :] }
    set box [$inst getBBox]
    set flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
    set flop_domain($inst) $root_of($clock_net)
    lappend flops $inst
}
set total [llength $flops]
set target [expr {int(ceil($total / double($scan_chains)))}]

# Channel flops, halved by x.
for {set chain 0} {$chain < $scan_chains} {incr chain} { set members($chain) {} }
set shared {}
foreach inst $flops {
    set region [region_of [$inst getName]]
    if {[regexp {^channel([0-3])$} $region -> channel]} {
        lappend channel_flops($channel) $inst
    } else {
        lappend shared $inst
    }
}
foreach channel {0 1 2 3} {
    set sorted [lsort -command {apply {{a b} {expr {$::flop_x($a) - $::flop_x($b)}}}} $channel_flops($channel)]
    set half [expr {[llength $sorted] / 2}]
    set members([expr {2 * $channel}]) [lrange $sorted 0 [expr {$half - 1}]]
    set members([expr {2 * $channel + 1}]) [lrange $sorted $half end]
}

# Shared flops, nearest chain with room first.
set pairs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($chain) {
        set sum_x [expr {$sum_x + $flop_x($inst)}]
        set sum_y [expr {$sum_y + $flop_y($inst)}]
    }
    set count [expr {max(1, [llength $members($chain)])}]
    set anchor_x($chain) [expr {$sum_x / $count}]
    set anchor_y($chain) [expr {$sum_y / $count}]
    set room($chain) [expr {$target - [llength $members($chain)]}]
    foreach inst $shared {
        lappend pairs [list [expr {abs($flop_x($inst) - $anchor_x($chain)) + abs($flop_y($inst) - $anchor_y($chain))}] $inst $chain]
    }
}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance inst chain
    if {[info exists chain_of($inst)] || $room($chain) <= 0} continue
    set chain_of($inst) $chain
    lappend members($chain) $inst
    incr room($chain) -1
}
foreach inst $shared {
    if {![info exists chain_of($inst)]} { error "no chain has room for [$inst getName]" }
}
# A grade may keep each shared synchronizer's two stages in one chain (scan_sync_pairs), so that a
# first stage never stands alone among its clock root's flops there: the second stage trades
# chains with a shared flop that is neither.
if {[info exists scan_sync_pairs] && $scan_sync_pairs} {
    foreach inst $shared {
        if {![regexp $sync_first_stage [$inst getName]]} continue
        set partner [$block findInst [regsub {meta((\\?\[[0-9]+\\?\])*(\$\S*)?)$} [$inst getName] {sync\1}]]
        if {$partner eq "NULL" || ![info exists chain_of($partner)] || $chain_of($partner) == $chain_of($inst)} continue
        set home $chain_of($inst)
        set away $chain_of($partner)
        set swap ""
        foreach other $members($home) {
            if {$other ni $shared || [regexp $sync_first_stage [$other getName]] || [regexp {sync} [$other getName]]} continue
            set swap $other
            break
        }
        set members($away) [lsearch -all -inline -not -exact $members($away) $partner]
        lappend members($home) $partner
        set chain_of($partner) $home
        if {$swap ne ""} {
            set members($home) [lsearch -all -inline -not -exact $members($home) $swap]
            lappend members($away) $swap
            set chain_of($swap) $away
        }
        puts "scan: [$partner getName] joins [$inst getName] in chain $home"
    }
}

# A net that nothing loads goes with its driver, when that is a tie cell or a buffer, and so on
# back along the buffer chain.
proc remove_dead_driver {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set next "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf_|tie)} [[$inst getMaster] getName]]} return
            set input [$inst findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Order of each chain: its clock roots one after the other, nearest first from the scan input,
# and each root's flops along serpentine strips. Every chain begins and ends on clk_smp flops,
# since the scan ports are timed against clk_smp, so pclk flops follow the first clk_smp root.
set strip [dbu $scan_strip]
set chain_report {}
set order_file [open [stage_report place scan_chains.txt] w]
puts $order_file "# chain position instance clock_root"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan_in or scan_out port for chain $chain" }
    set in_box [$in_port getBBox]
    set here_x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
    set here_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
    array unset segment
    foreach inst $members($chain) { lappend segment($flop_domain($inst)) $inst }
    set order {}
    set pending [array names segment]
    # With a single clk_smp root, its flops are split at their median x into two parts, one on
    # each side of the foreign ones.
    set smp_domains [lsearch -all -inline -not -regexp $pending {^(pclk|tck):}]
    if {[llength $smp_domains] == 1 && [llength $smp_domains] < [llength $pending]} {
        set domain [lindex $smp_domains 0]
        set flops_by_x [lsort -integer -index 0 [lmap inst $segment($domain) {list $flop_x($inst) $inst}]]
        set half [expr {[llength $flops_by_x] / 2}]
        set segment($domain|west) [lmap item [lrange $flops_by_x 0 [expr {$half - 1}]] {lindex $item 1}]
        set segment($domain|east) [lmap item [lrange $flops_by_x $half end] {lindex $item 1}]
        unset segment($domain)
        set pending [array names segment]
    }
    if {![llength $smp_domains]} { error "chain $chain has no clk_smp flops to begin and end on" }
    while {[llength $pending]} {
        set best ""
        set foreign_pending [llength [lsearch -all -regexp $pending {^(pclk|tck):}]]
        foreach domain $pending {
            set foreign [regexp {^(pclk|tck):} $domain]
            if {$foreign ? $order eq {} : ($order ne {} && $foreign_pending)} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $segment($domain) {
                set sum_x [expr {$sum_x + $flop_x($inst)}]
                set sum_y [expr {$sum_y + $flop_y($inst)}]
            }
            set count [llength $segment($domain)]
            set distance [expr {abs($sum_x / $count - $here_x) + abs($sum_y / $count - $here_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $domain
                set best_distance $distance
                set centre_x [expr {$sum_x / $count}]
                set centre_y [expr {$sum_y / $count}]
            }
        }
        if {$best eq ""} { error "chain $chain: no clock root can come next" }
        set pending [lsearch -all -inline -not -exact $pending $best]
        set downward [expr {$here_y > $centre_y}]
        set rows {}
        foreach inst $segment($best) {
            set band [expr {$flop_y($inst) / $strip}]
            if {$downward} { set band [expr {-$band}] }
            lappend rows [list $band $flop_x($inst) $inst]
        }
        set rows [lsort -integer -index 1 $rows]
        set rows [lsort -integer -index 0 $rows]
        set run {}
        set current [lindex $rows 0 0]
        set reversed [expr {$here_x > $centre_x}]
        foreach row $rows {
            lassign $row band x inst
            if {$band != $current} {
                if {$reversed} { set run [lreverse $run] }
                lappend order {*}[lmap item $run {list $item $best}]
                set run {}
                set current $band
                set reversed [expr {!$reversed}]
            }
            lappend run $inst
        }
        if {$reversed} { set run [lreverse $run] }
        lappend order {*}[lmap item $run {list $item $best}]
        set last [lindex $order end 0]
        set here_x $flop_x($last)
        set here_y $flop_y($last)
    }

    # A chain that would end on a synchronizer's first stage ends one flop earlier instead.
    set last_index [expr {[llength $order] - 1}]
    for {set index $last_index} {$index > 0} {incr index -1} {
        if {![regexp $sync_first_stage [[lindex $order $index 0] getName]]} break
    }
    if {$index != $last_index} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
            [list [lindex $order $index]]]
    }

    # A lockup latch after a synchronizer's first stage would make it feed a second cell, so a
    # clock root's flops that would end on one end on the flop before it instead.
    for {set index 1} {$scan_sync_swap && $index < [llength $order] - 1} {incr index} {
        lassign [lindex $order $index] inst domain
        set next_domain [lindex [split [lindex $order [expr {$index + 1}] 1] |] 0]
        if {[lindex [split $domain |] 0] eq $next_domain || ![regexp $sync_first_stage [$inst getName]]} continue
        set previous [lindex $order [expr {$index - 1}]]
        if {[lindex [split [lindex $previous 1] |] 0] ne [lindex [split $domain |] 0] \
            || [regexp $sync_first_stage [[lindex $previous 0] getName]]} {
            # Where the flop before is a first stage too, the nearest earlier flop of the run
            # that is none moves to its end.
            set found -1
            for {set back [expr {$index - 1}]} {$back >= 0} {incr back -1} {
                set item [lindex $order $back]
                if {[lindex [split [lindex $item 1] |] 0] ne [lindex [split $domain |] 0]} break
                if {![regexp $sync_first_stage [[lindex $item 0] getName]]} { set found $back; break }
            }
            if {$found >= 0} {
                set item [lindex $order $found]
                set order [linsert [lreplace $order $found $found] $index $item]
                continue
            }
            # A run of first stages alone: the first stage moves in front of another flop of its
            # root in the chain that is none.
            set target -1
            for {set other 0} {$other < [llength $order]} {incr other} {
                set item [lindex $order $other]
                if {$other == $index || [lindex [split [lindex $item 1] |] 0] ne [lindex [split $domain |] 0]} continue
                if {![regexp $sync_first_stage [[lindex $item 0] getName]]} { set target $other; break }
            }
            if {$target < 0} { error "chain $chain: [$inst getName] ends its clock root's flops and can't move" }
            set item [lindex $order $index]
            set order [lreplace $order $index $index]
            if {$target > $index} { incr target -1 }
            set order [linsert $order $target $item]
            set index 0
            continue
        }
        set order [lreplace $order [expr {$index - 1}] $index [lindex $order $index] $previous]
    }

    # A trial's small netlist change: two neighbours of one chain trade places.
    if {[llength $scan_trade] && [lindex $scan_trade 0] == $chain} {
        set index [lindex $scan_trade 1]
        set order [lreplace $order $index [expr {$index + 1}] [lindex $order [expr {$index + 1}]] [lindex $order $index]]
    }

    # Stitch.
    set source_net [$in_port getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $source_net
    }
    set previous ""
    set previous_domain ""
    set lockups 0
    set position 0
    foreach item $order {
        lassign $item inst domain
        set domain [lindex [split $domain |] 0]
        if {$previous ne "" && $domain ne $previous_domain} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $source_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set source_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $source_net
            foreach cell [list $latch $tie] {
                $cell setLocation [expr {$flop_x($previous)}] [expr {$flop_y($previous)}]
                $cell setPlacementStatus PLACED
            }
            incr lockups
        }
        [$inst findITerm SCD] connect $source_net
        set q_pin [$inst findITerm Q]
        set source_net [$q_pin getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q_pin connect $source_net
        }
        puts $order_file "$chain $position [$inst getName] $domain"
        incr position
        set previous $inst
        set previous_domain $domain
    }

    # The scan output leaves its old driver for the last flop. The RTL's tie cell and any buffers
    # after it then load nothing and go, or the netlist would drive the port twice.
    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $old_net
    $out_port connect $source_net
    lappend chain_report [list $chain [llength $order] $lockups [llength [lsort -unique [lmap item $order {lindex [split [lindex $item 1] |] 0}]]] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $order_file

# Buffers of the scan enable tree, its depth and the scan enables it reaches.
proc enable_tree {} {
    set level [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set cells {}
    set depth 0
    set loads 0
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend cells $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                    incr loads
                }
            }
        }
        set level $next
        if {[llength $next]} { incr depth }
    }
    return [list $cells $depth $loads]
}

# SCAN ENABLE TREE
# Placement buffered scan_en for fanout alone, under the functional case analysis, in long
# chains. That tree is replaced by one split by place: every buffer drives at most
# enable_fanout loads and sits at their centroid.
set enable_fanout 8
set enable_buffer [$db findMaster sg13g2_buf_4]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach inst $flops {
    set box [$inst getBBox]
    lappend enable_pins [list [$inst findITerm SCE] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach cell [lindex [enable_tree] 0] {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] { $load disconnect }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $cell
}

# Splits pins into parts of nearly equal size by halving along the longer side.
proc split_by_place {pins parts} {
    if {$parts <= 1} { return [list $pins] }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set left_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $left_parts / $parts}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
        [split_by_place [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

# Puts a buffer at the centroid of a group of pins and returns its input pin with its place.
proc drive_group {pins} {
    global enable_buffer block
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        incr sum_x [lindex $pin 1]
        incr sum_y [lindex $pin 2]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set index [incr ::enable_count]
    set buffer [odb::dbInst_create $block $enable_buffer "scan_en_buf_$index"]
    set net [odb::dbNet_create $block "scan_en_$index"]
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

set enable_count 0
set level $enable_pins
while {[llength $level] > 1 || $enable_count == 0} {
    set groups [split_by_place $level [expr {int(ceil([llength $level] / double($enable_fanout)))}]]
    set level [lmap group $groups {drive_group $group}]
}
[lindex $level 0 0] connect $enable_net

# LEGALIZATION
# Every other net over the fanout limit gets its buffers here. The case analysis on scan_en is
# lifted for the repair, so that its tree is held to the slew limits too.
# Every port but the clocks gets a buffer of its own, the scan controls too, whose case analysis
# would make the tool skip them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Global placement leaves some cells over the soft keep-outs. For legalization they are hardened,
# all but the strip along each macro's pin edge, where the wrapper's registers belong, and then
# made soft again for the buffers of later stages. A grade whose unit boxes run along the pin
# edges of other units' SRAMs hardens the strips too (harden_pin_strips); the data-out flops in
# them are fixed by then, and the wrapper's other registers stand outside the halo.
if {![info exists harden_pin_strips]} { set harden_pin_strips 0 }
set hardened {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft_boxes [$blockage getBBox] }
}
foreach box $soft_boxes {
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || $harden_pin_strips} continue
        set macro [$inst getBBox]
        if {[$macro xMin] < $x1 || [$macro xMax] > $x2 || [$macro yMin] < $y1 || [$macro yMax] > $y2} continue
        if {[$inst getOrient] eq "MX"} { set y2 [$macro yMax] } else { set y1 [$macro yMin] }
    }
    lappend hardened [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
detailed_placement
set spare_step place
source $flow_dir/spares.tcl
detailed_placement
foreach gate $clock_gates { $gate setPlacementStatus FIRM }
improve_placement
# Fixed data-out flops cost the tree builder 0.5 ns of insertion (sram-4), so they are placed
# cells through the tree, and the route stage fixes them again.
foreach flop $capture_flops { $flop setPlacementStatus PLACED }
foreach blockage $hardened { odb::dbBlockage_destroy $blockage }
check_placement -verbose
global_connect

# REPORTS
set summary ""
set lengths [lmap row $chain_report {lindex $row 1}]
append summary [format "scan chains %d, flops %d, lengths %d to %d (spread %.1f %%)\n" $scan_chains $total \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]]
foreach row $chain_report {
    append summary [format "chain %d: %d flops, %d lockups, %d clock roots, %s .. %s\n" {*}$row]
}
lassign [enable_tree] tree_cells depth enable_loads
append summary "scan_en tree: [llength $tree_cells] buffers in $depth levels to $enable_loads scan enables\n"

# Timing at the slow corner in each reported mode. Switching the mode drops the constraints of
# the one before, so the flow's own constraints are read last.
estimate_parasitics -placement
report_tns > [stage_report place tns.rpt]
foreach mode $report_modes {
    set_mode $mode
    read_sdc $constraints_dir/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty [concat $corner_cells(slow) \
        [lmap master $sram_masters {string cat $master _ $corner_srams(slow)}]]
    estimate_parasitics -placement
    set timing [stage_report place timing_$mode.rpt]
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 -format full_clock_expanded > $timing
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 1 -format end > $timing.end
    set worst ""
    foreach line [split [read [set file [open $timing.end]]] \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    close $file
    append summary "$mode slow: worst setup slack $worst ns\n"
}
set_mode func
read_sdc $flow_sdc

# Static drop on each supply with the cells' power at default activity, fed at the taps.
report_power -corner slow > [stage_report place power.rpt]
foreach net {VDD VSS} {
    set sources [open [stage_report place $net.sources] w]
    foreach tap [split [string trim [read [set file [open $build_dir/pdn/taps.txt]]]] \n] {
        lassign $tap tap_net edge x y width
        if {$tap_net eq $net} { puts $sources "$x, $y, $width, [expr {$net eq "VDD" ? 1.2 : 0.0}]" }
    }
    close $file
    close $sources
    tee -file [stage_report place $net.ir.rpt] [list analyze_power_grid -net $net -corner slow \
        -vsrc [stage_report place $net.sources] -enable_em -em_outfile [stage_report place $net.em.csv] \
        -voltage_file [stage_report place $net.voltage.csv]]
    foreach line [split [read [set file [open [stage_report place $net.ir.rpt]]]] \n] {
        if {[regexp {^(Total power|Worstcase IR drop|Percentage drop|Maximum current)} $line]} {
            append summary "$net [string trim $line]\n"
        }
    }
    close $file
}

report_design_area > [stage_report place area.rpt]
append summary [string trim [read [set area_file [open [stage_report place area.rpt]]]]]\n
close $area_file

set report [open [stage_report place place.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary

save_stage place
