# Scan shift mode

set sdc_dir [file dirname [info script]]
set clk_period 10000.0
set hclk_period 10000.0
source [file join $sdc_dir clocks.sdc]

# Hold the chains in shift, with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir ingress.sdc]
source [file join $sdc_dir egress.sdc]
source [file join $sdc_dir ahb.sdc]
source [file join $sdc_dir test.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
