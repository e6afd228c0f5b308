# sram-1s: sram-1 with two neighbours of chain 3 traded (positions 1000 and 1001), the small netlist change for the tree's robustness.
set scan_trade {3 1000}
