# layers of the touched nets' new wires; the old wires of the revision bit and of the spare gate's enable
# use Metal5, so the layers up to it change whatever the new route
set eco_route_layers Metal1-Metal5
# layers that no wire of the change may touch: the top's supply straps
set eco_held_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}
