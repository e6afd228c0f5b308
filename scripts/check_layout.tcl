source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# INPUTS
# A session checks either the geometry of the final layout or the clock insertion at one corner,
# so that only one corner's libraries and parasitics are loaded at a time.
proc input_path {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return [file normalize $::env($variable)] }
    return $default
}
set session geometry
if {[info exists ::env(LAYOUT_SESSION)] && $::env(LAYOUT_SESSION) ne ""} { set session $::env(LAYOUT_SESSION) }
set def_file [input_path LAYOUT_DEF $build_dir/final/$design.def]
set netlist_file [input_path LAYOUT_NETLIST $build_dir/final/$design.v]
set spef_file [input_path LAYOUT_SPEF $build_dir/route/$design.spef]
set region_file [input_path LAYOUT_REGIONS $build_dir/floorplan/regions.txt]
set placed_file [input_path LAYOUT_PLACED_DEF $build_dir/place/$design.def]

if {$session eq "geometry"} {
    set inputs [list $def_file $region_file]
} elseif {$session in $corner_names} {
    set inputs [list $netlist_file $spef_file $flow_sdc]
} else {
    puts "FAIL inputs: unknown session $session, not geometry or one of $corner_names"
    exit 1
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}
set failures 0
set results {}
set tables {}

proc result {name pass text} {
    global failures results
    if {!$pass} { incr failures }
    lappend results [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}

proc file_stamp {file} {
    return "$file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}

proc verdict {} {
    global failures results tables session inputs
    puts "layout check, $session"
    foreach file $inputs { puts "  input [file_stamp $file]" }
    puts [join $results \n]
    foreach table $tables { puts $table }
    if {$failures} {
        puts "LAYOUT CHECK FAILED ($failures)"
        exit 1
    }
    puts "LAYOUT CHECK PASSED"
    exit 0
}

proc um {value} { return [format %.3f [microns $value]] }

# CLOCK INSERTION
if {$session ne "geometry"} {
    set corner $session
    read_physical_libraries
    read_liberty $pdk_ref/sg13g2_stdcell/lib/$corner_cells($corner).lib
    foreach master $sram_masters {
        read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$corner_srams($corner).lib
    }
    read_verilog $netlist_file
    link_design $design
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    read_spef $spef_file
    set block [ord::get_db_block]

    # Every register clock pin and every SRAM clock pin, by the port or the clock gate above it.
    # SRAMs are grouped by the channel that owns them, whatever branch clocks them.
    set sinks {}
    set branch_of_sram {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_slgcp* [$master getName]]} continue
        # Spare flops hang below a clock gate that never opens.
        if {[string match spare_c* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] ? ![regexp {^[AB]_CLK$} $pin] : $pin ne "CLK"} continue
            set source [clock_source [$iterm getNet]]
            if {[regexp {^u_front([0-3])[./]u_cg[./]u_icg$} $source -> channel]} {
                set group channel$channel
            } elseif {[regexp {^u_front[0-3][./](u_fifo[./]u_(even|odd)_cg|u_rec_cg)[./]u_icg$} $source]} {
                set group result_fifos
            } elseif {$source eq "clk_smp"} {
                set group ungated
            } elseif {$source in {pclk tck}} {
                set group $source
            } elseif {[regexp {^capture_clock_late} $source]} {
                # SRAM data-out flops clocked late on purpose, behind a delay cell of their leaf
                set group late_captures
            } else {
                set group "other $source"
            }
            if {[$master isBlock]} {
                if {![regexp {^u_ch([0-3])[./]} [$inst getName] -> channel]} { set channel ? }
                dict lappend branch_of_sram sram_ch$channel $group
                set group sram_ch$channel
            }
            dict lappend sinks $group [list $inst $pin]
        }
    }

    # Parasitics on every net of the clock networks, from the ports through buffers, inverters
    # and clock gates to the sinks. Nets elsewhere that carry no wire (unused SRAM outputs, tie
    # cells) are only counted.
    set clock_drivers {}
    set level {}
    dict for {group pins} $sinks {
        foreach item $pins { lappend level [[[lindex $item 0] findITerm [lindex $item 1]] getNet] }
    }
    while {[llength $level]} {
        set next {}
        foreach net [lsort -unique $level] {
            if {[info exists walked($net)]} continue
            set walked($net) 1
            foreach bterm [$net getBTerms] { dict set clock_drivers [$bterm getName] 1 }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                dict set clock_drivers "[$inst getName]/[[$iterm getMTerm] getName]" 1
                set input ""
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { set input A }
                if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { set input CLK }
                if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} { lappend next [[$inst findITerm $input] getNet] }
            }
        }
        set level $next
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        result parasitics 0 "no annotation report"
    } else {
        set bare [lmap line [split $annotation \n] {
            set driver [string trim $line]
            if {$driver eq "" || ![dict exists $clock_drivers $driver]} continue
            set driver
        }]
        result parasitics [expr {![llength $bare]}] [expr {[llength $bare] ? \
            "[llength $bare] clock nets without parasitics, such as [lrange $bare 0 2]" : \
            "all [dict size $clock_drivers] clock nets annotated, $unannotated other drivers without wires"}]
    }

    # Registers on the port paths, a group for each port or bus.
    set port_groups {adc_ch0 adc_ch1 adc_ch2 adc_ch3 shot_trig ret_data ret_valid ret_ready}
    foreach group $port_groups {
        set ports [lmap bterm [$block getBTerms] {
            if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] ne $group} continue
            $bterm getName
        }]
        set registers {}
        if {[llength $ports]} {
            foreach name [dict keys [port_registers $ports]] {
                set inst [$block findInst $name]
                if {[$inst findITerm CLK] ne "NULL"} { lappend registers [list $inst CLK] }
            }
        }
        dict set sinks port_$group $registers
    }

    # Insertion is taken midway between the early and late arrival of the rising clock at the pin,
    # as the flow reports it, since the constraints derate cells and wires both ways.
    set missing {}
    set lines [list [format "  %-5s %-16s %6s %8s %8s %8s" corner group pins min mean max]]
    dict for {group pins} $sinks {
        set times {}
        foreach item $pins {
            lassign $item inst pin
            set sta_pin [sta::find_pin "[$inst getName]/$pin"]
            set early ""
            set late ""
            if {$sta_pin ne "NULL" && $sta_pin ne ""} {
                set early [get_property $sta_pin arrival_min_rise]
                set late [get_property $sta_pin arrival_max_rise]
            }
            if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e10} {
                lappend missing "[$inst getName]/$pin"
                continue
            }
            lappend times [expr {($early + $late) / 2}]
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set insertion($group) [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        lappend lines [format "  %-5s %-16s %6d %8.3f %8.3f %8.3f" $corner $group {*}$insertion($group)]
    }
    set flop_groups {channel0 channel1 channel2 channel3 result_fifos ungated}
    set expected [concat $flop_groups {sram_ch0 sram_ch1 sram_ch2 sram_ch3 pclk tck} [lmap group $port_groups {string cat port_ $group}]]
    foreach group $expected {
        if {![info exists insertion($group)]} { lappend missing "no $group" }
    }
    set others [lsearch -all -inline [dict keys $sinks] "other *"]
    set sram_pins [expr {[llength [dict get $sinks sram_ch0]] + [llength [dict get $sinks sram_ch1]] + \
        [llength [dict get $sinks sram_ch2]] + [llength [dict get $sinks sram_ch3]]}]
    result clock_groups [expr {![llength $missing]}] [expr {[llength $missing] ? \
        "[llength $missing] without an arrival: [lrange $missing 0 4]" : \
        "[llength $expected] groups, $sram_pins SRAM clock pins[expr {[llength $others] ? ", also [join $others {, }]" : ""}]"}]

    # The clk_smp tree is built to one insertion delay, so the flop groups' means must lie close.
    # The SRAMs are clocked early on purpose and the port registers' spread is sign-off's, so
    # both are only reported.
    set insertion_spread_max 0.15
    set means [lmap group $flop_groups {
        if {![info exists insertion($group)]} continue
        lindex $insertion($group) 2
    }]
    if {[llength $means] == [llength $flop_groups]} {
        set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
        set early_group ""
        set late_group ""
        foreach group $flop_groups mean $means {
            if {$mean == [tcl::mathfunc::min {*}$means]} { set early_group $group }
            if {$mean == [tcl::mathfunc::max {*}$means]} { set late_group $group }
        }
        result clock_insertion [expr {$spread <= $insertion_spread_max}] [format \
            "%s: clk_smp flop group means %.3f to %.3f ns (%s to %s), spread %.3f ns, at most %.2f" \
            $corner [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $early_group $late_group \
            $spread $insertion_spread_max]
    } else {
        result clock_insertion 0 "$corner: only [llength $means] of [llength $flop_groups] clk_smp flop groups timed"
    }
    set flop_times {}
    set flop_pins 0
    foreach group $flop_groups {
        if {[info exists insertion($group)]} {
            lassign $insertion($group) count low mean high
            lappend flop_times [expr {$mean * $count}]
            incr flop_pins $count
        }
    }
    if {$flop_pins} {
        set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / $flop_pins}]
        set farthest 0.0
        foreach group $port_groups {
            if {![info exists insertion(port_$group)]} continue
            lassign $insertion(port_$group) count low mean high
            set farthest [expr {max($farthest, abs($low - $flop_mean), abs($high - $flop_mean))}]
        }
        lappend lines [format "  %-5s port registers at most %.3f ns from the clk_smp flop mean of %.3f ns" \
            $corner $farthest $flop_mean]
    }
    dict for {group branches} $branch_of_sram {
        lappend lines "  $corner $group clocked from [join [lsort -unique $branches] {, }]"
    }
    lappend tables "clock insertion (ns), late and early averaged:" [join $lines \n]
    verdict
}

# LAYOUT
read_physical_libraries
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TRUNK
# Nets below the clk_smp port through buffers and inverters, in order from the port. A net is
# on the trunk if a channel clock gate lies below it.
proc clock_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
set port [$block findBTerm clk_smp]
set order {}
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set level [list [$port getNet]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[info exists children($net)]} continue
            lappend order $net
            set children($net) {}
            set gates_below($net) {}
            set other_sinks($net) 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^u_front[0-3][./]u_cg[./]u_icg$} [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates_below($net) [$inst getName]
                } elseif {[clock_cell $inst] && [output_net $inst] ne "NULL"} {
                    lappend children($net) [list $inst [output_net $inst]]
                    lappend next [output_net $inst]
                } else {
                    incr other_sinks($net)
                }
            }
        }
        set level $next
    }
}
foreach net [lreverse $order] {
    foreach child $children($net) {
        lappend gates_below($net) {*}$gates_below([lindex $child 1])
    }
}
set trunk {}
set ungated_roots {}
foreach net $order {
    if {![llength $gates_below($net)]} continue
    lappend trunk $net
    foreach child $children($net) {
        lassign $child inst out
        if {![llength $gates_below($out)]} { lappend ungated_roots "[$inst getName] on [$net getName]" }
    }
    if {$other_sinks($net)} { lappend ungated_roots "$other_sinks($net) sinks on [$net getName]" }
}
set gates_found [expr {[llength $order] ? [lsort -unique $gates_below([lindex $order 0])] : {}}]

# ROUTED WIRES
# The trunk nets' statements in the DEF's NETS section. Each path gives segments, patches (RECT)
# and vias. A segment's width is the net's rule for its layer, or the layer's own width where the
# path is tapered or the net has no rule.
set wanted {}
foreach net $trunk { dict set wanted [string map {\\ {}} [$net getName]] $net }
set net_text {}
set file [open $def_file]
set in_nets 0
set current ""
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^NETS \d+ ;} $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
        set name [string map {\\ {}} $name]
        if {[dict exists $wanted $name]} { set current $name }
    }
    if {$current ne ""} {
        dict append net_text $current " $line"
        if {[regexp {;\s*$} $line]} { set current "" }
    }
}
close $file

proc via_layers {name} {
    global tech block
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    if {$via eq "NULL"} { return "" }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Returns {wire|patch|via layer taper x1 y1 x2 y2} items, or raises an error on a token it can't read.
proc route_items {text} {
    set tokens [regexp -all -inline {\S+} $text]
    set items {}
    set count [llength $tokens]
    set i [lsearch -exact $tokens +]
    if {$i < 0} { return {} }
    while {$i < $count} {
        set token [lindex $tokens $i]
        if {$token eq ";"} break
        if {$token eq "+"} {
            if {[lindex $tokens $i+1] ni {ROUTED FIXED COVER NOSHIELD}} {
                incr i 2
                while {$i < $count && [lindex $tokens $i] ni {+ ;}} { incr i }
                continue
            }
            incr i 2
        } elseif {$token eq "NEW"} {
            incr i
        } else {
            error "unexpected $token"
        }
        set layer [lindex $tokens $i]
        incr i
        set taper ""
        set last ""
        while {$i < $count} {
            set token [lindex $tokens $i]
            if {$token in {NEW + ;}} break
            switch -- $token {
                TAPER { set taper default; incr i }
                TAPERRULE { set taper [lindex $tokens $i+1]; incr i 2 }
                STYLE - MASK { incr i 2 }
                ( {
                    set x [lindex $tokens $i+1]
                    set y [lindex $tokens $i+2]
                    set close [lsearch -exact -start $i $tokens )]
                    if {$close < 0} { error "unclosed point" }
                    if {$x eq "*"} { set x [lindex $last 0] }
                    if {$y eq "*"} { set y [lindex $last 1] }
                    if {![string is integer -strict $x] || ![string is integer -strict $y]} { error "bad point ( $x $y )" }
                    if {$last ne "" && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
                        lassign $last x0 y0
                        lappend items [list wire $layer $taper [expr {min($x, $x0)}] [expr {min($y, $y0)}] \
                            [expr {max($x, $x0)}] [expr {max($y, $y0)}]]
                    }
                    set last [list $x $y]
                    set i [expr {$close + 1}]
                }
                RECT {
                    lassign [lrange $tokens $i+1 $i+6] open dx1 dy1 dx2 dy2 close
                    if {$open ne "(" || $close ne ")" || $last eq ""} { error "bad RECT" }
                    lassign $last x y
                    lappend items [list patch $layer $taper [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
                    incr i 7
                }
                VIRTUAL {
                    set x [lindex $tokens $i+2]
                    set y [lindex $tokens $i+3]
                    if {$x eq "*"} { set x [lindex $last 0] }
                    if {$y eq "*"} { set y [lindex $last 1] }
                    set last [list $x $y]
                    incr i 5
                }
                default {
                    set layers [via_layers $token]
                    if {$layers eq "" || $last eq ""} { error "unknown via or keyword $token" }
                    lappend items [list via $token $taper {*}$last {*}$last]
                    set layer [lindex $layers [expr {[lindex $layers 0] eq $layer ? 1 : 0}]]
                    incr i
                }
            }
        }
    }
    return $items
}

# The rule width a wire item is drawn at.
proc item_width {net item} {
    global block tech
    lassign $item kind layer_name taper x1 y1 x2 y2
    if {$kind eq "patch"} { return [expr {min($x2 - $x1, $y2 - $y1)}] }
    set layer [$tech findLayer $layer_name]
    set rule [$net getNonDefaultRule]
    if {$taper ne "" && $taper ne "default"} { set rule [$block findNonDefaultRule $taper] }
    if {$taper eq "default" || $rule eq "NULL"} { return [$layer getWidth] }
    set layer_rule [$rule getLayerRule $layer]
    return [expr {$layer_rule eq "NULL" ? [$layer getWidth] : [$layer_rule getWidth]}]
}

# The router draws a tapered segment at the layer's own width where it enters a pin. It must lie
# in the global-routing cell of a pin of its own net or in one next to it, or the wide rule would
# be lost along the trunk itself.
set grid [$block getGCellGrid]
set grid_x [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set grid_y [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
set die [$block getDieArea]
if {[llength $grid_x] && [lindex $grid_x end] < [$die xMax]} { lappend grid_x [$die xMax] }
if {[llength $grid_y] && [lindex $grid_y end] < [$die yMax]} { lappend grid_y [$die yMax] }
proc grid_index {lines value} {
    set index 0
    foreach line $lines {
        if {$line > $value} break
        incr index
    }
    return [expr {$index - 1}]
}
proc entry_boxes {net} {
    global grid_x grid_y
    set boxes {}
    set shapes {}
    foreach iterm [$net getITerms] { lappend shapes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend shapes [$bterm getBBox] }
    foreach box $shapes {
        set x1 [lindex $grid_x [expr {max(0, [grid_index $grid_x [$box xMin]] - 1)}]]
        set y1 [lindex $grid_y [expr {max(0, [grid_index $grid_y [$box yMin]] - 1)}]]
        set x2 [lindex $grid_x [expr {min([llength $grid_x] - 1, [grid_index $grid_x [$box xMax]] + 2)}]]
        set y2 [lindex $grid_y [expr {min([llength $grid_y] - 1, [grid_index $grid_y [$box yMax]] + 2)}]]
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
    return $boxes
}

set width_faults {}
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} { lappend width_faults "no global-routing grid in the DEF" }
set lines [list [format "  %-24s %-27s %11s %7s %7s %7s %8s %7s" net layers "narrowest" "2 x min" spacing tapers "longest" patches]]
foreach net $trunk {
    set name [string map {\\ {}} [$net getName]]
    set rule [$net getNonDefaultRule]
    if {![dict exists $net_text $name]} {
        lappend width_faults "$name not in the DEF"
        continue
    }
    if {[catch {route_items [dict get $net_text $name]} items]} {
        lappend width_faults "$name unreadable ($items)"
        continue
    }
    if {![llength [lsearch -all -index 0 $items wire]]} {
        lappend width_faults "$name has no wires"
        continue
    }
    if {$rule eq "NULL"} { lappend width_faults "$name has no rule" }
    set layers {}
    set narrowest ""
    set tapers 0
    set patches 0
    set taper_length 0
    set entries [entry_boxes $net]
    foreach item $items {
        lassign $item kind layer_name taper x1 y1 x2 y2
        if {$kind eq "via"} continue
        if {$kind eq "patch"} {
            incr patches
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            lappend width_faults "$name on unknown layer $layer_name"
            continue
        }
        if {$layer_name ni $layers} { lappend layers $layer_name }
        if {$taper eq "default"} {
            incr tapers
            set taper_length [expr {max($taper_length, $x2 - $x1 + $y2 - $y1)}]
            set entered 0
            foreach box $entries {
                lassign $box bx1 by1 bx2 by2
                if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} { set entered 1 }
            }
            if {!$entered} { lappend width_faults "$name tapered on $layer_name at ([um $x1] [um $y1]) away from its pins" }
            continue
        }
        set width [item_width $net $item]
        set ratio [expr {double($width) / [$layer getMinWidth]}]
        if {$narrowest eq "" || $ratio < [lindex $narrowest 3]} {
            set narrowest [list $width [$layer getMinWidth] $layer_name $ratio]
        }
        if {$width < $trunk_width * [$layer getMinWidth]} {
            lappend width_faults "$name $layer_name at [um $width] um"
        }
    }
    # The rule's spacing on every layer the net uses.
    set spacing_ratio ""
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        set spacing [expr {$layer_rule eq "NULL" ? [$layer getSpacing] : [$layer_rule getSpacing]}]
        if {$spacing < $trunk_width * [$layer getSpacing]} {
            lappend width_faults "$name $layer_name spacing [um $spacing] um"
        }
        set ratio [expr {double($spacing) / [$layer getSpacing]}]
        if {$spacing_ratio eq "" || $ratio < $spacing_ratio} { set spacing_ratio $ratio }
    }
    # A net between two cells a few microns apart is all taper, each piece in a pin's cell, which
    # the rule above allows; any other net with no wire at the rule's width fails.
    if {$narrowest eq ""} {
        if {!$tapers || [llength [lsearch -all -glob $width_faults "$name tapered *"]]} {
            lappend width_faults "$name has only tapered wires"
        }
        set narrowest {0 0 none}
    }
    lassign $narrowest width min_width narrow_layer
    lappend lines [format "  %-24s %-27s %11s %7s %7s %7d %8s %7d" $name [join [lsort $layers] ,] \
        "[um $width] $narrow_layer" [um [expr {$trunk_width * $min_width}]] \
        [expr {$spacing_ratio eq "" ? "-" : [format "x%.2f" $spacing_ratio]}] $tapers [um $taper_length] $patches]
}
set missing_gates [expr {4 - [llength $gates_found]}]
if {$port eq "NULL"} {
    lappend width_faults "no clk_smp port"
} elseif {$missing_gates} {
    lappend width_faults "only [llength $gates_found] channel clock gates below clk_smp"
}
if {![llength $ungated_roots]} { lappend width_faults "no ungated branch leaves the trunk" }
result trunk_width [expr {![llength $width_faults]}] [expr {[llength $width_faults] ? \
    "[llength $width_faults] faults: [lrange $width_faults 0 5]" : \
    "[llength $trunk] nets to [llength $gates_found] gates and the ungated branch at $trunk_width x minimum width and spacing"}]
lappend lines "  ungated branch: [join $ungated_roots {; }]"
lappend tables "clk_smp trunk (um; narrowest untapered segment, spacing as rule over minimum, longest tapered segment):" [join $lines \n]

# REGIONS
set regions {}
set keepouts {}
set region_faults {}
foreach line [split [read [set file [open $region_file]]] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+) (\S+)((?: -?[0-9.]+){4})\s*$} $line -> kind name coordinates]} {
        lappend region_faults "unreadable line: $line"
        continue
    }
    set box [lmap value $coordinates {dbu $value}]
    switch $kind {
        core { set region_core $box }
        merger {}
        region { dict lappend regions $name $box }
        keepout { lappend keepouts $box }
        default { lappend region_faults "unknown kind: $line" }
    }
}
close $file
set core [$block getCoreArea]
if {![info exists region_core]} {
    lappend region_faults "no core line in $region_file"
} elseif {[tcl::mathop::+ {*}[lmap a $region_core b [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {abs($a - $b)}}]] > 4} {
    lappend region_faults "the regions' core differs from the layout's, from another floorplan"
}

# Free area of a region is its boxes less the union of the keep-outs inside them.
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans [lsort -integer -index 0 [lmap box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 > $left || $x2 < $right} continue
            list $y1 $y2
        }]]
        set top ""
        set covered 0.0
        foreach span $spans {
            lassign $span y1 y2
            if {$top eq "" || $y1 > $top} {
                set covered [expr {$covered + $y2 - $y1}]
                set top $y2
            } elseif {$y2 > $top} {
                set covered [expr {$covered + $y2 - $top}]
                set top $y2
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}
proc clip {box frame} {
    lassign $box x1 y1 x2 y2
    lassign $frame fx1 fy1 fx2 fy2
    set x1 [expr {max($x1, $fx1)}]
    set y1 [expr {max($y1, $fy1)}]
    set x2 [expr {min($x2, $fx2)}]
    set y2 [expr {min($y2, $fy2)}]
    return [expr {$x1 < $x2 && $y1 < $y2 ? [list $x1 $y1 $x2 $y2] : ""}]
}
proc region_name {x y} {
    global regions
    dict for {name boxes} $regions {
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
        }
    }
    return ""
}
proc add_cell {column x y width height} {
    global used
    set region [region_name [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    if {$region ne ""} { dict set used $column $region [expr {[dict get $used $column $region] + double($width) * $height}] }
}

set room {}
dict for {name boxes} $regions {
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set inside [lmap keepout $keepouts {
            set part [clip $keepout $box]
            if {$part eq ""} continue
            set part
        }]
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) - [union_area $inside]}]
    }
    dict set room $name $area
    dict set used final $name 0.0
    dict set used placed $name 0.0
}

# Every placed cell of the final layout, clock and repair buffers included, fill and SRAMs not.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    add_cell final [$box xMin] [$box yMin] [$box getDX] [$box getDY]
}

# The same count on the placed layout, read from its COMPONENTS section, where it is at hand.
if {![file readable $placed_file]} {
    set placed_note "no placed layout at $placed_file"
    set placed_file ""
} elseif {[file mtime $placed_file] > [file mtime $def_file]} {
    set placed_note "[file_stamp $placed_file] is newer than the final layout, from another run"
    set placed_file ""
} else {
    set placed_note "placement figures from [file_stamp $placed_file]"
    set file [open $placed_file]
    set in_components 0
    set placed_cells 0
    while {[gets $file line] >= 0} {
        if {!$in_components} {
            if {[regexp {^COMPONENTS \d+ ;} $line]} { set in_components 1 }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master_name x y orient]} {
            lappend region_faults "unreadable component in $placed_file: [string range $line 0 80]"
            break
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend region_faults "$placed_file names the unknown cell $master_name"
            break
        }
        if {[$master isBlock] || [$master isFiller]} continue
        set width [$master getWidth]
        set height [$master getHeight]
        if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
        add_cell placed $x $y $width $height
        incr placed_cells
    }
    close $file
    if {!$placed_cells} { lappend region_faults "no placed cells in $placed_file" }
}

# Bands and channel blocks are held to the bound. The rows regions hold only the wrappers along
# the macros' pin edges, and the east column its buses and the merger, so they are only reported.
set region_utilization_bound 0.85
set dense {}
set judged 0
set lines [list [format "  %-12s %10s %10s %8s %8s" region "free um2" "cells um2" final placed]]
dict for {name area} $room {
    set final [dict get $used final $name]
    set share [expr {$area > 0 ? $final / $area : "inf"}]
    set placed_share [expr {$placed_file eq "" ? "" : $area > 0 ? [dict get $used placed $name] / $area : "inf"}]
    lappend lines [format "  %-12s %10.0f %10.0f %8s %8s" $name [microns [microns $area]] [microns [microns $final]] \
        [expr {$share eq "inf" ? "no room" : [format "%.1f %%" [expr {100 * $share}]]}] \
        [expr {$placed_share eq "" ? "n/a" : $placed_share eq "inf" ? "no room" : [format "%.1f %%" [expr {100 * $placed_share}]]}]]
    if {$name in {rows01 rows23 east_column}} continue
    incr judged
    if {$share eq "inf" || $share > $region_utilization_bound} {
        lappend dense "$name [expr {$share eq "inf" ? "no room" : [format "%.1f %%" [expr {100 * $share}]]}]"
    }
}
if {!$judged} { lappend region_faults "no bands or channel blocks in $region_file" }
set highest [lindex [lsort -real -decreasing [lmap {name area} $room {
    if {$name in {rows01 rows23 east_column} || $area <= 0} continue
    expr {[dict get $used final $name] / $area}
}]] 0]
result region_utilization [expr {![llength $dense] && ![llength $region_faults]}] [expr {[llength $dense] || [llength $region_faults] ? \
    [concat $dense $region_faults] : \
    [format "%d bands and channel blocks at most %.1f %% (bound %.0f %%)" $judged [expr {100 * $highest}] [expr {100 * $region_utilization_bound}]]}]
lappend tables "region utilization, final and after placement ($placed_note):" [join $lines \n]

verdict
