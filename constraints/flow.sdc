# Layout constraints

# The functional clocks with the scan enable left free, so that the shift paths
# between scan flops are timed and get hold repair during layout
set sdc_dir [file dirname [info script]]
set clk_period 900.9
set hclk_period 2000.0
source [file join $sdc_dir clocks.sdc]

# Repair hold into the register-file macros to 7 ps beyond their view's 50 ps.
# The view is typical only, and the most that a kit flop's own hold rises from
# TT to FF is 6.7 ps (doc/flow.rst, scripts/macro_hold_margin.py). OpenROAD's
# timer takes a pin's uncertainty in place of the clock's for setup as well, so
# the setup figure of clocks.sdc is given again.
set macro_hold_margin 7
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] \
    -filter "name == rclk || name == wclk"]
set_clock_uncertainty -setup 27 $macro_clock_pins
set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_clock_pins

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

# The scan enable reaches the fabric domain only at chain 16, and hclk keeps no
# fixed phase to the core clock that the tester drives it on. Its hold there is
# dropped as in the shift mode, which bounds that path by a maximum delay.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]

# The scan enable is held at 0 in the functional mode and switches only in
# test, between shift and capture, where the shift mode times it against the
# tester's 10 ns clock. Its setup is left untimed here, because at the core
# period it would take margin from layout for a path that never runs at that
# speed. Its hold into the core domain stays timed, so that layout repairs it.
set_false_path -setup -from [get_ports scan_en]
