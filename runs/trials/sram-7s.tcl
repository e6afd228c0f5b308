# sram-7s: sram-7 with two neighbours of chain 3 traded (positions 1000 and 1001), the small netlist change for the tree's robustness.
set cts_max_slew 0.12
set scan_trade {3 1000}
