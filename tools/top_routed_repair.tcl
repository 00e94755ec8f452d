# Top repair on the routed layout

# Repair hold to its margin, and setup to its margin, on extracted wires,
# then route and extract the changed nets again. Endpoints that meet the
# hold margin get no padding.
repair_routed_timing -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args $::env(TOP_REPAIR_TIMING_OPTIONS)
