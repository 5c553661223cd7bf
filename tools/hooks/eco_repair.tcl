# ECO SETUP REPAIR
# Setup and limits of the new paths on the router's extraction, with 15 ps of setup and 20% of
# slew and capacitance kept against the sign-off's extraction. Hold is left to the flow's own
# repair, which pads only what the extraction puts under its margin.
repair_routed_timing -rounds 4 -setup_margin 15.0 -skip_hold -design_args {-slew_margin 20 -cap_margin 20}
