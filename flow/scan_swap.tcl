source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# The RTL declares scan_en and leaves it unread, so its net may be missing.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "the netlist has no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# SWAP
# Each flop is rebuilt on its scan twin under its own name, in its own placement group, with the
# same nets and its scan enable tied to scan_en. This runs before the power grid, since the
# stock scan replacement fails on this kit once a grid exists. Scan data inputs stay open until
# the chains are stitched after global placement.
set swapped {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    if {[regexp $scan_exclude $name]} {
        incr kept
        continue
    }
    lappend swapped $inst
}
foreach inst $swapped {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    if {$dont_touch} { $scan_flop setDoNotTouch 1 }
    if {$group ne "NULL"} { $group addInst $scan_flop }
    dict incr swap_count "$master_name [$twin getName]"
}

# REPORT
set summary ""
dict for {pair count} $swap_count {
    append summary [format "%-36s %7d\n" [join $pair " -> "] $count]
}
append summary [format "%-36s %7d\n" "swapped" [llength $swapped]]
append summary [format "%-36s %7d\n" "left unscanned ($scan_exclude)" $kept]
set report [open [stage_report scan_swap scan_swap.rpt] w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary

save_stage scan_swap
