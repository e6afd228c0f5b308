source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(VIEWS_STAGE)
set out_dir [file normalize $::env(VIEWS_OUT)]
file mkdir $out_dir
read_physical_libraries
read_def $build_dir/$stage/$design.def
set block [ord::get_db_block]

# INSTANCES
# Fill cells carry no logic and are left out, so the count is that of the placed cells.
set file [open $out_dir/cells.tsv w]
set die [$block getDieArea]
puts $file [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $file [join [list $kind [$inst getName] [$master getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $file

# NETS
# Signal nets with the instances on them, for the cells that the flow added without a hierarchical name.
set file [open $out_dir/nets.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set names [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    if {[llength $names] > 1} { puts $file [join [concat [list [$net getName]] [lsort -unique $names]] \t] }
}
close $file

# PORTS
set file [open $out_dir/pins.tsv w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $file [join [list [$bterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
    }
}
close $file
puts "views: [llength [$block getInsts]] instances of $stage written to $out_dir"
