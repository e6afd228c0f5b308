# sram-9: sram-7 with the data-out flops spread over three rows along each pin edge in place of
# two, which leaves more of the strip's Metal2 to wires that pass the pin edge.
set cts_max_slew 0.12
set capture_rows 3
