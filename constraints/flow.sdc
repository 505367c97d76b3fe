# Layout constraints

# The functional clocks with the scan enable left free, so that the shift paths
# between scan flops are timed and get hold repair during layout
set sdc_dir [file dirname [info script]]
set clk_period 900.9
set hclk_period 2000.0
source [file join $sdc_dir clocks.sdc]

# Hold the reset synchronizers in use, as in the compute unit; the bypass only
# serves the tester, whose resets the shift mode times at its own clock
set_case_analysis 0 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir ingress.sdc]
source [file join $sdc_dir egress.sdc]
source [file join $sdc_dir ahb.sdc]
source [file join $sdc_dir test.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]

# The scan enable holds one value in each mode, so its paths into the fabric
# domain, which it reaches only through the scan flops there, need no timing
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]

# The scan enable is held at 0 in the functional mode and at 1 in shift, and
# changes only between shift and capture on the tester's 10 ns clock. Timing
# its setup at the core period here would only take margin from layout; its
# hold stays timed.
set_false_path -setup -from [get_ports scan_en]
