# sram-11: sram-8 with Metal3 keeping 0.25 in reserve in place of 0.30, for the two gcells over
# channel 0's band (x 965-972, y 1677-1699) whose horizontal Metal3 and Metal5 ran one track over
# at 38% and 28% use of those layers.
set cts_max_slew 0.12
set layer_adjustments {Metal2 0.60 Metal3 0.25 Metal4 0.15 Metal5 0.10}
