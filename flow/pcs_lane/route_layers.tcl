# SIGNAL AND CLOCK LAYERS
# Signals on M2 to M5, the clock tree on M4 and M5. Nothing of the lane goes above M5, which
# carries its supply pins and leaves M6 and M7 to the top.
set_routing_layers -signal M2-M5 -clock M4-M5
