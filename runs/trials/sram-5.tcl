# sram-5: sram-4 with Metal2 keeping 0.60 in reserve in place of 0.65, for the four gcells at the
# mouth of channel 0's gap between its window and coefficient SRAMs that overflowed by one track.
set cts_max_slew 0.12
set layer_adjustments {Metal2 0.60 Metal3 0.30 Metal4 0.15 Metal5 0.10}
