# sram-10s: sram-10 with two neighbours of chain 3 traded (positions 1000 and 1001), the small netlist change for the tree's robustness.
set cts_max_slew 0.12
set capture_rows 3
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}
set scan_trade {3 1000}
