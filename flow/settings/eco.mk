# Timing ECO on the routed database (flow/eco_timing.tcl), read by flow/backend.mk:
# margins against the extracted layout, which sign-off extracts with the same rules
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 8
# percent below Liberty's slew and capacitance limits
export ECO_SLEW_MARGIN = 10
