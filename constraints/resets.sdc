# Asynchronous resets

# Each reset asserts at any time and reaches the reset synchronizers of both domains
# and the handshake outputs that it gates. Bound each path by a period of the reset's
# own domain, and leave out hold, which has no meaning for an input without a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The fabric releases its reset in step with hclk
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
