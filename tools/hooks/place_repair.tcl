# Setup repair after placement
# At the default price of area the repair took back the buffering of the
# adder lanes' alignment paths and ended short of the placement margin, with
# most of the core free, so it may spend more area for each percent of period.
set_opt_config -area_per_period 10
