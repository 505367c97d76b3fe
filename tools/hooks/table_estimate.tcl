# Table estimate on taut routes

# Return laypnr's estimate to its default taut routes, on which the signal and clock tables are fitted
set_global_route_estimate taut
