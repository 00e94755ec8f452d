# Top clock trees

# Estimate clock wires on M5, where the strip's tree runs, in place of the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Build both trees here, so that the strip group takes the new buffers
# before the flow legalizes them. The trunk to the tiles is balanced with
# the insertion delay in each tile's Liberty view.
clock_tree_synthesis {*}$::env(LAYOUT_CTS_OPTIONS) \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
source [file join [file dirname [info script]] strip_join.tcl]
