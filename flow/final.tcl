source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
# Release 1.3 takes the ECO stage; metal revision 1 takes its own routed stage into r131_final.
set from_stage [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "eco"}]
set final_stage [expr {[info exists ::env(FLOW_FINAL_STAGE)] ? $::env(FLOW_FINAL_STAGE) : "final"}]
open_stage $from_stage
file mkdir $build_dir/$final_stage

# HAND-OFF VIEWS
# The netlist leaves out the fill cells, which have no pins.
write_db $build_dir/$final_stage/$design.odb
write_def $build_dir/$final_stage/$design.def
write_verilog -remove_cells $fill_cells $build_dir/$final_stage/$design.v

# GDS INPUTS
# The layer map, the LEF views that the DEF is read with, and the kit's layouts of the cells.
set inputs [open $build_dir/$final_stage/gds_inputs.txt w]
puts $inputs "map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
puts $inputs "lef $tech_lef"
puts $inputs "lef $cell_lef"
foreach master $sram_masters { puts $inputs "lef $pdk_ref/sg13g2_sram/lef/$master.lef" }
puts $inputs "gds $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
foreach master $sram_masters { puts $inputs "gds $pdk_ref/sg13g2_sram/gds/$master.gds" }
close $inputs
