# Global routing layers and capacity

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 and M3 keep the platform's 25% reserve for pin access. Above them the strip carries the write
# broadcast and the response chain, long straight buses with few pins, and the register files take M2 to
# M4 over a third of its height. With 25% held back on M4 to M7 as well, the placed v4 database overflowed
# in the columns over the dequeue loop's link banks; with 10% it routed without overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
