set tech [ord::get_db_tech]
set block [ord::get_db_block]
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set above [$tech findRoutingLayer [expr {[$top getRoutingLevel] + 1}]]

# The router is given one layer above the top routing layer, closed over the whole die because the
# chip that carries the block owns it. With the top routing layer as its ceiling, the router counts
# no capacity on that layer over a block whose obstructions fill every layer below it, and would
# leave M7 over the slices unused.
set closed 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $above} {
        set closed 1
    }
}
if {!$closed} {
    set die [$block getDieArea]
    odb::dbObstruction_create $block $above [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[$above getName] -clock $::env(MIN_CLK_ROUTING_LAYER)-[$above getName]
