# M7 over the slices carries only straight vertical wires to the far slices and reaches no pin
# there, so the router keeps 10% of it in reserve in place of 25%. With the supply straps taking
# about half of M7, 25% left 764 gcells over capacity after 20 of 30 extra iterations (record Top
# route 4).
set_global_routing_layer_adjustment M7 0.10
