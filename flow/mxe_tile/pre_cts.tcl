# Tile clock wires

# Estimate clock wires on M5, where the tree is routed, in place of the
# platform's average of all layers, which is almost three times as resistive
set_wire_rc -clock -layer M5
