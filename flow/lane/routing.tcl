# Routing layers and global-route capacity, read by every stage that routes

# Signal nets on M2 to M5 reach the cells' M1 pins. M5 also carries the
# supply straps, which the router sees as blockages.
set_routing_layers -signal M2-M5 -clock M4-M5

# With the platform's 0.25 on every layer, M2 and M3 took 35% and 37% of
# their tracks and M4 and M5 under 10%, and detailed routing spent over
# 20 minutes a pass on the crowded lower layers. Less capacity there moves
# wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
