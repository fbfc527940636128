# Routing layers, read by every stage from placement on
# Signals use M1 to M7, with M1 for the cells' own pins, so the router starts on M2. Clock nets stay
# on M4 to M7. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
