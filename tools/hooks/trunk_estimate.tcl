# Trunk estimate on gcell centres

# laypnr's default taut routes saw 261 um of the 301 um that global and detailed routing both drew
# for the trunk net clknet_2_0__f_clk on the release-1.2 layout, and the ECO stage's routes saw 288 um.
# On gcell centres the estimate follows the global route's own length at every stage.
set_global_route_estimate centers
