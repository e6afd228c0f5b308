# sram-2: sram-1 with the tree's leaves aimed at 120 ps at the slow corner, where sign-off allows
# 150 ps at the typical one (route-10: 92.5 ps aim, 85.5 ps worst at typical).
set cts_max_slew 0.12
