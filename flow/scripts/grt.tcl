# LAYER ADJUSTMENTS
# M2 and M4 carry most of the pin access and keep the platform's reserve of a
# quarter of their tracks. Over the macros only M5 and M6 are free, and they
# carry the long straight runs from the outer macros' pins to the logic
# column, so the router may count on 90% of their tracks. What overflowed
# then was M3, along the west edge of the logic column and at the inner
# macros' pins, while M2 and M4 stayed under a fifth full. The last tracks
# were vertical in the channels east of the inner macros, where wires climb to
# cross the small macros and no cell needs pin access, so M3 keeps 10% and M5
# keeps 5%. With the chains ordered by clock leaf and the port buffers kept,
# 10% on M3 left four vertical edges a track over at the west edge of the
# logic column, all with free tracks, and a final route of 100 rounds did not
# clear them. M3 keeps 5%, as M5 does.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10
