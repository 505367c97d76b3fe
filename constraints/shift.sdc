# Scan test mode

set sdc_dir [file dirname [info script]]
set clk_period 10000.0
set hclk_period 10000.0
source [file join $sdc_dir clocks.sdc]

# Bypass the reset synchronizers for the whole test. The scan enable is left
# free, so that shift, its switch to capture and capture are timed at 10 ns.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir ingress.sdc]
source [file join $sdc_dir egress.sdc]
source [file join $sdc_dir ahb.sdc]
source [file join $sdc_dir test.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]

# The tester drives scan_en on the core clock, and hclk keeps no fixed phase to
# it in test either, as the crossings above assume. Bound the enable's way into
# chain 16 by one fabric period, so that the tester only has to give hclk no
# edge for 10 ns after it switches the enable, and drop hold, which unrelated
# clocks do not define.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
