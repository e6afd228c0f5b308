# sram-7: sram-4 with the data-out flops placed cells through the tree and fixed from the route
# stage on, since fixed flops made the tree 0.5 ns later and longer (sram-4).
set cts_max_slew 0.12
