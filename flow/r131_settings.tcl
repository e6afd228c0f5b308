# METAL REVISION 1
# The patch's nets stay below Metal5, which with the top metals keeps its mask.
set eco_route_layers Metal1-Metal4
