set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source $script_dir/handoff_common.tcl
file mkdir $handoff_dir/spef $handoff_dir/work

# EXTRACTION
# The same extraction as sign-off's timing: OpenRCX on the final DEF, with the kit's nominal
# rules (the platform's copy is identical) and the technology LEF's via resistances.
read_physical_libraries
read_def $final_dir/$design.def
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "handoff: [$layer getName] [$layer getResistance] ohm a cut" }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $handoff_dir/work/$design.nominal.spef
write_spef $nominal

# CORNERS
# Each corner's copy scales every capacitance through its unit, as sign-off's do.
foreach role $handoff_roles {
    set copy [spef_file $role]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $role_scale($role) PF/" $nominal > $copy.new
    if {[catch {exec grep -c "^\\*C_UNIT $role_scale($role) PF\$" $copy.new} count] || $count != 1} {
        error "handoff: the capacitance unit of $copy was not set to $role_scale($role) PF"
    }
    file rename -force $copy.new $copy
    puts "handoff: [file tail $copy], capacitance times $role_scale($role)"
}
file delete $nominal
