# sram-4: sram-2 with the data-out flops held at their pins to the end (sram-2's moved up to
# 210 um in the repair after global route).
set cts_max_slew 0.12
