# Clock leaves on the layers that detailed routing draws

# The global router gives the clock layer range only to nets that reach no register, so it
# planned the leaves 78% on M2 to M4, where detailed routing drew 35% of their wire on M5 to
# M7. Holding them to M4 to M7 with laypnr's set_net_routing makes both routers draw alike.
set leaf_nets [get_nets -quiet clknet_leaf_*]
set_net_routing -layers M4-M7 $leaf_nets
puts "flow: [llength $leaf_nets] clock leaf nets held to M4-M7"
