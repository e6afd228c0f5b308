# sram-3: sram-2, and the tree built without looking at the data paths, so that no skew is
# spent on timing and the tree depends on the sinks' places alone.
set cts_max_slew 0.12
set cts_timing 0
