# sram-10r: sram-10 with the scan stitching of route-9, whose clock roots' runs may end on a
# synchronizer's first stage, the second small netlist change for the tree's robustness.
set cts_max_slew 0.12
set capture_rows 3
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}
set scan_sync_swap 0
