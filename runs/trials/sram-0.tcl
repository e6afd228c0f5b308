# sram-0: route-10's placement of the data-out flops, with sram-2's tree, to tell the two apart.
set capture_rows 0
set cts_max_slew 0.12
