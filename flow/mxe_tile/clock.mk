# Tile clock tree settings

# Tree
# Clock buffers are RVT so that the insertion delay, which the top balances
# its trunk to, is set by one flavour. The tool's own bounds on skew and slew
# come in as LAYOUT_CTS_OPTIONS, and keep the port registers near the mean
# arrival that the port budgets count from.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(LAYOUT_CTS_OPTIONS) \
    -buf_list "BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R"
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Repair after the tree
# Constraints are read again after the tree, so that port budgets count from
# its mean arrival, and setup and hold are repaired at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
