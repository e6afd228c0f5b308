source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage eco
file mkdir $build_dir/final

# HAND-OFF VIEWS
# The netlist leaves out the fill cells, which have no pins.
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $fill_cells $build_dir/final/$design.v

# GDS INPUTS
# The layer map, the LEF views that the DEF is read with, and the kit's layouts of the cells.
set inputs [open $build_dir/final/gds_inputs.txt w]
puts $inputs "map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
puts $inputs "lef $tech_lef"
puts $inputs "lef $cell_lef"
foreach master $sram_masters { puts $inputs "lef $pdk_ref/sg13g2_sram/lef/$master.lef" }
puts $inputs "gds $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
foreach master $sram_masters { puts $inputs "gds $pdk_ref/sg13g2_sram/gds/$master.gds" }
close $inputs
