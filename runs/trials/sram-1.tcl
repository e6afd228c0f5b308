# sram-1: the SRAM data-out flops at their pins (the settings as committed), tree as route-10.
