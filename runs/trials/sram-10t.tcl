# sram-10t: sram-10 with two neighbours of chain 5 traded (positions 500 and 501), a second small netlist change for the tree's robustness.
set cts_max_slew 0.12
set capture_rows 3
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}
set scan_trade {5 500}
