# The global route of the top takes a capacity adjustment of 0.20 on its routing layers, in place of the 0.25 that the
# placement reads (fastroute.tcl). With 0.25 the top of record Make signoff 9 (fabric-reset RTL) kept overflow on a few
# edges in the channels beside the slices' command pins after ten extra iterations, and the router's later iterations
# spread it (2, 7, 81 and 196 edges at iterations 10 to 25), detouring the command buffers' gated clocks there, so that
# hold at the storage words read -203.5 ps before the stage's repair and -74.3 ps after it. A trial on the same
# clock-tree database with 0.20 ended with no overflow after 9 extra iterations, 4% less wire (423,184 um against
# 440,234 um) and -26.8 ps at those words before repair.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
