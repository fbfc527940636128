# Bad input for the floorplan check: signals and clocks allowed onto the power layers
set_routing_layers -signal M2-M9 -clock M4-M9
