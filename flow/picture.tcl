source [file join [file dirname [info script]] settings.tcl]

# The pictures are drawn from a stage's DEF, so they need only the LEF views.
set stage $::env(FLOW_PICTURE_STAGE)
read_physical_libraries
read_def $build_dir/$stage/$design.def
set block [ord::get_db_block]

# LAYOUT
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage/$design.png
save_image -width 1200 -display_option {Instances/StdCells/* false} $build_dir/$stage/$design.grid.png
# A small copy for the records, macros and pins only.
save_image -width 480 -display_option {Instances/StdCells/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build_dir/$stage/$design.small.png

# CONGESTION MAP
# Gcells of the global route's congestion report, red by their overflow, over the macros in
# grey, one pixel for every map_step microns.
set congestion_file $build_dir/$stage/congestion.rpt
if {![file exists $congestion_file]} exit
set map_step 4.0
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {int(ceil([$die dx] / $units / $map_step))}]
set height [expr {int(ceil([$die dy] / $units / $map_step))}]
set pixels [lrepeat [expr {$width * $height}] {24 24 24}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [expr {int([$box yMin] / $units / $map_step)}]} {$y < int([$box yMax] / $units / $map_step)} {incr y} {
        for {set x [expr {int([$box xMin] / $units / $map_step)}]} {$x < int([$box xMax] / $units / $map_step)} {incr x} {
            lset pixels [expr {($height - 1 - $y) * $width + $x}] {110 110 110}
        }
    }
}
set overflow 0
set text [read [set file [open $congestion_file]]]
close $file
foreach {match excess x1 y1 x2 y2} [regexp -all -inline \
    {congestion:([0-9]+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    incr overflow $excess
    set shade [expr {min(255, 120 + 45 * $excess)}]
    for {set y [expr {int($y1 / $map_step)}]} {$y <= int($y2 / $map_step) && $y < $height} {incr y} {
        for {set x [expr {int($x1 / $map_step)}]} {$x <= int($x2 / $map_step) && $x < $width} {incr x} {
            lset pixels [expr {($height - 1 - $y) * $width + $x}] [list $shade 40 40]
        }
    }
}
set rows ""
for {set y 0} {$y < $height} {incr y} {
    append rows [binary format c 0]
    foreach pixel [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
        append rows [binary format ccc {*}$pixel]
    }
}
set png [binary format H* 89504e470d0a1a0a]
foreach {kind data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] IDAT [zlib compress $rows] IEND ""] {
    append png [binary format I [string length $data]] $kind $data [binary format I [zlib crc32 $kind$data]]
}
set file [open $build_dir/$stage/$design.congestion.png wb]
puts -nonewline $file $png
close $file
puts "congestion map: $overflow tracks over capacity"
