# ECO route on laypnr's own commands

# Cure antenna violations with metal bridges alone, since laypnr's detailed route may otherwise add
# diodes or repeaters, and a metal-only revision adds no cell. The scratch session has no
# constraints, so the route runs without timing.
set eco_route_options {-bridge_antennas -no_timing}

# laypnr keeps a net to its layers with set_net_routing, and routes anew a net whose old wire lies
# outside them (seen on the trial edit of release 1.6: 11 of 26 nets that gained a pin)
proc eco_net_layers {nets range} {
    set_net_routing -layers $range $nets
}

# check_wiring traces each net's metal from pin to pin and counts opens, dead ends, rings and joints
proc count_wiring_faults {} {
    check_wiring -verbose
}
