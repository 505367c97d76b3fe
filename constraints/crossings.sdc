# Clock domain crossings

# The request and acknowledge toggles of the two handshakes, and the fabric edge
# toggle that times the status half's wait after reset, enter synchronizers of the
# other clock. Bound each wire to a core period, so that the second stage keeps
# nearly a whole period to settle, and drop hold, which unrelated clocks do not define.
set toggle_stages [get_cells {u_cdc.u_*_sync.first_stage*}]
set_max_delay $clk_period -ignore_clock_latency -to $toggle_stages
set_false_path -hold -to $toggle_stages

# The command word is held from the request toggle until its acknowledge returns,
# and the core captures it only after the toggle has passed two flops, so the word
# has to settle within one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_cdc.command_hold*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cdc.command_hold*}] -to [get_clocks clk]

# The status word is held likewise until the fabric side acknowledges it
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_cdc.status_hold*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_cdc.status_hold*}] -to [get_clocks hclk]
