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

proc set_wire_values {} {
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
