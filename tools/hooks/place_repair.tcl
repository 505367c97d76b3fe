# Setup repair after placement
# At the default price of area the repair took back the buffering of the
# adder lanes' alignment paths and ended short of the placement margin, with
# most of the core free, so it may spend more area for each percent of period.
set_opt_config -area_per_period 10

# laypnr's repair counts the clock as missed while one end cannot reach the margin on its own
# view of the tree to come (the input clock gate's enable, behind an input port), and then takes
# back its further steps, leaving reachable ends short: the adder lanes' alignment paths at
# 88.8 ps placed on trial t2. With this setting it closes every end within reach.
set_opt_config -close_reachable 1
