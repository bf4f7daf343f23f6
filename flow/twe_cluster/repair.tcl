set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)
set_wire_rc -signal -layers $block(signal_wire_layers)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# Setup is repaired against ideal clocks, to 100 ps of slack. Without the
# margin, two placements that differed in one pin track ended 58 ps apart in
# worst slack, with it 12 ps apart.
repair_timing -setup -setup_margin 100
