# Detailed routing of the base layout

# laypnr's detailed route weighs each net's slack, and moved long nets from the layers of their
# global routes up to M6 and M7, where the estimate before detailed routing prices them on the
# global route's layers: on trial t5 the worst of the 200 endpoints that the correlation compares
# read 19.4 ps pessimistic at the route stage, on nets such as one planned 46 um on M5 and drawn
# 50 um on M7. Routed without timing, the detailed routes keep to their guides' layers, and the
# same layout's worst endpoint read 13.2 ps off (trial t6).
set detailed_route_options {-no_timing}
