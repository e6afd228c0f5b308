# METAL REVISION 1
# The patch's nets stay below Metal5, which with the top metals keeps its mask.
set eco_route_layers Metal1-Metal4
set eco_first_held_layer Metal5
# held: nets with wiring on Metal5 or above, and clock nets, keep their wiring while the patch's
# nets are routed, and other nets may move below Metal5; incremental: an incremental global route
# and the detailed router, which moved neighbours on Metal5 too.
set eco_route_mode held
