# SIGNAL AND CLOCK LAYERS
# Signals on M2 to M7, over the lanes on M6 and M7 only, since the lanes take M1 to M5. The
# clock runs on M4 to M7, and M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
