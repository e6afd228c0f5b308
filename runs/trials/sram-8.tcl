# sram-8: sram-7 with Metal2 keeping 0.60 in reserve in place of 0.65, for the gcells at the
# mouths of the gaps between the window and coefficient SRAMs that overflowed by one track (sram-4).
set cts_max_slew 0.12
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}
