# Functional mode

set sdc_dir [file dirname [info script]]
set clk_period 900.9
set hclk_period 2000.0
source [file join $sdc_dir clocks.sdc]

# Hold the test controls off, as the block runs in the compute unit
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir ingress.sdc]
source [file join $sdc_dir egress.sdc]
source [file join $sdc_dir ahb.sdc]
source [file join $sdc_dir test.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
