# CORNERS
# Sign-off's three corners by role. The kit's extraction rules are nominal, and sign-off takes
# 1.12 and 0.88 times their capacitance for its maximum and minimum RC corners, as the flow's
# capacitance_scale gives.
set corner_cells(typical) sg13g2_stdcell_typ_1p20V_25C
set corner_srams(typical) typ_1p20V_25C
set handoff_roles {slow typical fast}
array set role_scale [concat $capacitance_scale {typical 1}]

set handoff_dir [file normalize [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$repo_dir/build/handoff"}]]
set final_dir [file normalize [expr {[info exists ::env(HANDOFF_FINAL)] ? $::env(HANDOFF_FINAL) : "$build_dir/final"}]]
set routed_dir [file normalize [expr {[info exists ::env(HANDOFF_ROUTED)] ? $::env(HANDOFF_ROUTED) : "$build_dir/eco"}]]
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

proc corner_name {role} {
    global corner_cells
    return [string map {sg13g2_stdcell_ {}} $corner_cells($role)]
}

proc spef_file {role} {
    global handoff_dir design
    return $handoff_dir/spef/${design}_[corner_name $role].spef
}

proc liberty_file {role} {
    global handoff_dir design
    return $handoff_dir/lib/${design}_[corner_name $role].lib
}

proc sdc_file {mode} {
    global handoff_dir design
    return $handoff_dir/sdc/$design.$mode.sdc
}

# The cells' and SRAMs' Liberty of one corner, into a defined corner or the only one.
proc read_corner_libraries {role {corner ""}} {
    global pdk_ref corner_cells corner_srams sram_masters
    set files [list $pdk_ref/sg13g2_stdcell/lib/$corner_cells($role).lib]
    foreach master $sram_masters { lappend files $pdk_ref/sg13g2_sram/lib/${master}_$corner_srams($role).lib }
    foreach file $files {
        if {$corner eq ""} { read_liberty $file } else { read_liberty -corner $corner $file }
    }
}

proc require_files {args} {
    foreach file $args {
        if {![file readable $file]} {
            puts "FAIL inputs: $file is missing"
            exit 1
        }
    }
}
