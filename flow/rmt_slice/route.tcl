# Below M6 the band under the macros is the only way past them for horizontal wires, and it holds
# few cells (its placement density is capped), so the detailed router needs little of its room for
# pin access. The horizontal layers are therefore derated by 20% in place of the platform's 25%,
# which left 8 to 24 gcells of the band over capacity at the joint of subinterface ways 1 and 2.
# A region adjustment cannot serve here, since it only adds to the layer's derating.
foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.20
}
