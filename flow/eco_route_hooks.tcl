# ECO route settings that a tool's hook gives

# Options of the detailed route of the changed nets
set eco_route_options {}

# Hold nets to a range of routing layers. Without a router of its own for this, the changed nets
# keep only to the session's layers, and a net whose old wire lies above them may be routed anew.
proc eco_net_layers {nets range} {
}

# Count the opens and dead ends of the wiring. A check that the router cannot give fails.
proc count_wiring_faults {} {
    error "flow: the router has no check of the wiring for opens; give one in the eco_route hook"
}

flow_hook eco_route
