proc read_libraries {} {
    global corner_names corner_cells corner_srams pdk_ref sram_masters
    define_corners {*}$corner_names
    foreach corner $corner_names {
        read_liberty -corner $corner $pdk_ref/sg13g2_stdcell/lib/$corner_cells($corner).lib
        foreach master $sram_masters {
            read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${master}_$corner_srams($corner).lib
        }
    }
}

proc read_physical_libraries {} {
    global tech_lef cell_lef pdk_ref sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
    }
}

# Estimates take the platform's layer resistance and capacitance, which were fitted to extraction,
# with each corner's capacitance scale. From the LEF's sheet resistance, global route read setup
# 1.5 ns better than extraction on the first channel-region trials.
proc set_wire_values {} {
    global corner_names capacitance_scale
    set text [read [set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]]]
    close $file
    set layers [regexp -all -inline -line {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)$} $text]
    if {[llength $layers] != 16} { error "the platform's layer RC has [expr {[llength $layers] / 4}] of Metal2 to Metal5" }
    foreach corner $corner_names {
        set scale [dict get $capacitance_scale $corner]
        foreach {match layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
}

# Opens the checkpoint of an earlier stage with its libraries and constraints.
proc open_stage {stage} {
    global build_dir design flow_sdc threads
    set_thread_count $threads
    read_libraries
    read_db $build_dir/$stage/$design.odb
    read_sdc $flow_sdc
    set_wire_values
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
}

proc stage_report {stage name} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage/$name
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cells of each floorplan region, by instance name.
proc region_of {name} {
    if {[regexp {^u_(?:ch|front)([0-3])[./]} $name -> channel]} { return channel$channel }
    if {[regexp {^u_apb[./]} $name]} { return north }
    if {[regexp {^u_(?:tap|mbist)[./]} $name]} { return south }
    if {[regexp {^u_merge[./]} $name]} { return east }
    return middle
}

# TIMING REPORTS
proc corner_libraries {corner} {
    global corner_cells corner_srams sram_masters
    return [concat $corner_cells($corner) [lmap master $sram_masters {string cat $master _ $corner_srams($corner)}]]
}

# A scene for each reported mode at each corner, with that mode's check_setup report. Switching
# the mode drops the constraints of the first one only, so the flow's own mode is switched back
# to at the end, with its constraints as read.
proc define_report_scenes {stage} {
    global report_modes corner_names repo_dir constraints_dir
    foreach mode $report_modes {
        set_mode $mode
        read_sdc $constraints_dir/$mode.sdc
        foreach corner $corner_names {
            set parasitics {}
            if {[info exists ::corner_parasitics($corner)]} { set parasitics [list -spef $::corner_parasitics($corner)] }
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] {*}$parasitics
        }
        check_setup -verbose > [stage_report $stage check_setup_$mode.rpt]
    }
    set_mode [lindex $report_modes 0]
}

# EXTRACTED PARASITICS
# Each corner's copy of a stage's extraction takes that corner's capacitance scale, as sign-off's
# do. The copies are read for the flow's corners and, by name, for the report scenes.
proc write_corner_parasitics {stage} {
    global design capacitance_scale
    set nominal [stage_report $stage $design.spef]
    foreach {corner scale} $capacitance_scale {
        set copy [stage_report $stage $design.$corner.spef]
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $copy
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy} count] || $count != 1} {
            error "the capacitance unit of $copy was not set to $scale PF"
        }
    }
}

proc read_corner_parasitics {stage} {
    global design capacitance_scale
    foreach {corner scale} $capacitance_scale {
        set copy [stage_report $stage $design.$corner.spef]
        read_spef -corner $corner $copy
        read_spef -name ${stage}_$corner $copy
        set ::corner_parasitics($corner) ${stage}_$corner
    }
}

# Worst slack, total negative slack and failing endpoints of one scene, on the setup side (max)
# or the hold side (min), asynchronous and clock gating checks included.
proc scene_slack {scene side} {
    set kinds [expr {$side eq "max" ? {-max_delay -recovery -clock_gating_setup} : {-min_delay -removal -clock_gating_hold}}]
    with_output_to_variable text {report_check_types -violators {*}$kinds -scenes $scene -format end -digits 4}
    set total 0.0
    set failing 0
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $text] {
        set total [expr {$total + $slack}]
        incr failing
    }
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end -digits 4}
    set worst ""
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $side paths in scene $scene" }
    return [list $worst $total $failing]
}

# One line a scene: setup WNS, TNS and failing endpoints, then the same for hold.
proc slack_table {} {
    global report_modes corner_names
    set lines [list [format "%-6s %-5s %10s %10s %8s %10s %10s %8s" mode corner setup_wns setup_tns failing hold_wns hold_tns failing]]
    foreach mode $report_modes {
        foreach corner $corner_names {
            set row [format "%-6s %-5s" $mode $corner]
            foreach side {max min} {
                lassign [scene_slack ${mode}_$corner $side] worst total failing
                append row [format " %10.3f %10.3f %8d" $worst $total $failing]
            }
            lappend lines $row
        }
    }
    return [join $lines \n]
}

# CLOCK REPORTS
# The port or the clock gate that a clock net comes from, through buffers and inverters.
proc clock_source {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return undriven }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    error "clock path of over 100 cells above [$net getName]"
}

# Registers that ports reach through logic alone: forward from inputs, backward from outputs.
proc port_registers {ports} {
    set found {}
    foreach port $ports {
        set bterm [[ord::get_db_block] findBTerm $port]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set level [list [$bterm getNet]]
        array unset seen
        while {[llength $level]} {
            set next {}
            foreach net $level {
                if {$net eq "NULL" || [info exists seen($net)]} continue
                set seen($net) 1
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {[$inst findITerm CLK] ne "NULL"} {
                        if {![dict exists $found [$inst getName]]} { dict set found [$inst getName] $port }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal] && ![$other isSpecial]} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set level $next
        }
    }
    return $found
}

# Clock arrival at a pin, midway between early and late, at one corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

# Insertion delay of the registers of each clk_smp branch, the SRAM clock pins of each channel
# and the registers on port paths, at each corner, with the port registers' largest distance
# from the mean of all registers.
proc insertion_table {} {
    global corner_names
    set block [ord::get_db_block]
    set port_of [port_registers [lmap bterm [$block getBTerms] {
        if {![regexp {^(adc_ch|shot_trig|ret_)} [$bterm getName]]} continue
        $bterm getName
    }]]
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_slgcp* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] ? ![regexp {^[AB]_CLK$} $pin] : $pin ne "CLK"} continue
            set source [clock_source [$iterm getNet]]
            set clock clk_smp
            if {[regexp {^u_front([0-3])[./]u_cg[./]} $source -> channel]} {
                set branch channel$channel
            } elseif {[regexp {^u_front[0-3][./](u_fifo[./]u_(even|odd)_cg|u_rec_cg)[./]} $source]} {
                set branch result_fifos
            } elseif {$source eq "clk_smp"} {
                set branch ungated
            } elseif {$source in {pclk tck}} {
                set branch $source
                set clock $source
            } else {
                continue
            }
            if {[$master isBlock]} { set branch sram_$branch }
            set port ""
            if {[dict exists $port_of [$inst getName]]} { set port [regsub {\[.*} [dict get $port_of [$inst getName]] {}] }
            lappend sinks [list [$inst getName]/$pin $clock $branch $port]
        }
    }
    set lines [list [format "%-5s %-18s %6s %8s %8s %8s" corner group pins min mean max]]
    foreach corner $corner_names {
        array unset times
        foreach sink $sinks {
            lassign $sink pin clock branch port
            set time [clock_arrival $pin $clock $corner]
            if {$time eq ""} continue
            lappend times($branch) $time
            if {$clock eq "clk_smp" && ![string match sram_* $branch]} { lappend times(clk_smp_all) $time }
            if {$port ne ""} { lappend times(port_$port) $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times(clk_smp_all)] / [llength $times(clk_smp_all)]}]
        set farthest 0.0
        foreach group [lsort [array names times]] {
            set values $times($group)
            lappend lines [format "%-5s %-18s %6d %8.3f %8.3f %8.3f" $corner $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
            if {[string match port_* $group]} {
                foreach value $values { set farthest [expr {max($farthest, abs($value - $mean))}] }
            }
        }
        lappend lines [format "%-5s port registers at most %.3f ns from the clk_smp mean of %.3f ns" $corner $farthest $mean]
    }
    return [join $lines \n]
}

# SPARE CLOCKS
# Hangs clock pins on the nearest leaves, with room below the fanout limit, of the tree that a
# port or a clock gate drives, and on a net nearer the root where no leaf has room.
proc hang_on_leaves {pins source} {
    global cts_cluster_size
    set leaves {}
    set inner {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set sinks 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
            incr sinks
        }
        if {$driver eq "" || $sinks >= $cts_cluster_size || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
        if {[clock_source $net] ne $source} continue
        lassign [$driver getLocation] x y
        if {$leaf} { lappend leaves [list $net $x $y $sinks] } else { lappend inner [list $net $x $y $sinks] }
    }
    set leaves [concat $leaves $inner]
    set leaf_count [expr {[llength $leaves] - [llength $inner]}]
    set longest 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        set best ""
        foreach {first last} [list 0 [expr {$leaf_count - 1}] $leaf_count [expr {[llength $leaves] - 1}]] {
            for {set index $first} {$index <= $last} {incr index} {
                lassign [lindex $leaves $index] net x y sinks
                if {$sinks >= $cts_cluster_size} continue
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { error "no leaf of the tree of $source has room for [[$pin getInst] getName]" }
        lassign [lindex $leaves $best] net x y sinks
        $pin connect $net
        lset leaves $best 3 [expr {$sinks + 1}]
        set longest [expr {max($longest, $best_distance)}]
    }
    puts [format "%d clock pins on leaves of the tree of %s, at most %.1f um from the leaf buffer" \
        [llength $pins] $source [microns $longest]]
}

# EARLY SRAM CLOCKS
# Each SRAM's clock pins move to a buffer of their own (master) beside them, driven from the net
# lift cells (buffers or inverters) above the pins' leaf in the channel's gated tree, or to an
# inverter of the same drive where an odd count of inverters is lifted over. A leaf cell left
# without loads goes. The clock tree stage calls it where a grade sets sram_clock_lift.
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc early_sram_clocks {lift master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set early 0
    set macros {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
    foreach macro $macros {
        set pins {}
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            if {[regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
        if {![llength $pins]} { error "[$macro getName] has no connected clock pin" }
        set upper [[lindex $pins 0] getNet]
        set inversions 0
        for {set level 0} {$level < $lift} {incr level} {
            set driver [clock_net_driver $upper]
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
                error "[$macro getName]: the clock tree has fewer than $lift buffers and inverters above its pins"
            }
            if {$kind eq "inv"} { incr inversions }
            set upper [[[$driver getInst] findITerm A] getNet]
        }
        # An odd count of inverters lifted over takes an inverter of the same drive.
        set cell_master [expr {$inversions % 2 ? [string map {_buf_ _inv_} $master] : $master}]
        set name [format "sram_clock_early_%02d" $early]
        set buffer [odb::dbInst_create $block [$db findMaster $cell_master] $name]
        if {$buffer eq "NULL"} { error "no master $cell_master" }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm [expr {$inversions % 2 ? "Y" : "X"}]] connect $net
        set old_nets {}
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lappend old_nets [$pin getNet]
            $pin disconnect
            $pin connect $net
            set box [$pin getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        foreach old [lsort -unique $old_nets] {
            if {[llength [$old getITerms]] > 1} continue
            set driver [clock_net_driver $old]
            if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
            odb::dbNet_destroy $old
        }
        incr early
    }
    puts "early SRAM clocks: $early buffers, $lift levels above the leaves"
}

# LATE CAPTURE CLOCKS
# The SRAM data-out flops whose names match pattern take their clock through one more cell (a
# buffer master) for each leaf net that clocks them, inserted before their clock pins alone, and
# for at most max_loads of them a cell.
proc late_capture_clocks {pattern master {max_loads 8}} {
    set block [ord::get_db_block]
    array set loads {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "[$inst getName] has no clock pin on a net" }
        lappend loads([[$clock getNet] getName]) "[$inst getName]/CLK"
    }
    if {![array size loads]} { error "no SRAM data-out flop matches $pattern" }
    set count 0
    set pins 0
    foreach net [lsort [array names loads]] {
        incr pins [llength $loads($net)]
        set group $loads($net)
        set parts [expr {int(ceil([llength $group] / double($max_loads)))}]
        set size [expr {int(ceil([llength $group] / double($parts)))}]
        for {set start 0} {$start < [llength $group]} {incr start $size} {
            insert_buffer -buffer_cell $master -load_pins [get_pins [lrange $group $start [expr {$start + $size - 1}]]] \
                -buffer_name capture_clock_late -net_name capture_clock_late
            incr count
        }
    }
    puts "late capture clocks: $count cells of $master before $pins clock pins"
}

# BALANCE OF THE UNGATED BRANCH
# Mean clock arrival at the slow corner of the flops below the channel gates and of those of the
# ungated branch with the FIFO gates below it. Where the routed channel branches are later by more
# than the step, each tap where the ungated branch leaves a trunk net gets a buffer (master) in
# front of it. Returns the means before the change.
proc balance_ungated {master step} {
    set block [ord::get_db_block]
    set sinks(gated) {}
    set sinks(ungated) {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} continue
        set source [clock_source [$clock getNet]]
        if {[regexp {^u_front[0-3][./]u_cg[./]u_icg$} $source]} {
            lappend sinks(gated) "[$inst getName]/CLK"
        } elseif {$source eq "clk_smp" || [regexp {^u_front[0-3][./](u_fifo[./]u_(even|odd)_cg|u_rec_cg)[./]u_icg$} $source]} {
            lappend sinks(ungated) "[$inst getName]/CLK"
        }
    }
    foreach group {gated ungated} {
        set total 0.0
        set count 0
        foreach pin $sinks($group) {
            set time [clock_arrival $pin clk_smp slow]
            if {$time eq ""} continue
            set total [expr {$total + $time}]
            incr count
        }
        if {!$count} { error "no timed $group flop" }
        set mean($group) [expr {$total / $count}]
    }
    set late [expr {$mean(gated) - $mean(ungated)}]
    puts [format "ungated branch: gated flops %.3f ns, ungated %.3f ns at the slow corner" $mean(gated) $mean(ungated)]
    if {$late <= $step} { return [list $mean(gated) $mean(ungated) 0] }
    set taps {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set output ""
            foreach other [$inst getITerms] { if {[$other isOutputSignal]} { set output [$other getNet] } }
            if {$output eq "" || [$output getNonDefaultRule] ne "NULL"} continue
            lappend taps "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![llength $taps]} { error "no tap of the ungated branch on the trunk" }
    foreach tap $taps {
        insert_buffer -buffer_cell $master -load_pins [get_pins $tap] -buffer_name ungated_balance -net_name ungated_balance
    }
    puts "ungated branch: [llength $taps] taps delayed by a $master each"
    return [list $mean(gated) $mean(ungated) [llength $taps]]
}
