# sram-10: both fixes for the Metal2 columns at the gap mouths together: Metal2 keeping 0.60 in
# reserve (sram-8) and the data-out flops over three rows (sram-9).
set cts_max_slew 0.12
set capture_rows 3
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}
