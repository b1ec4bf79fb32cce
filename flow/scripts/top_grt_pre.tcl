# Routing layers of the top's clock nets

# Route the clock nets on M6 and M7. On M2 and M3 a clock net of the link
# stages along the channel, 140 um from its driver, reached 216 ps of slew
# (run top-route-7), and M6 and M7 have a quarter of M2's resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
