# Timing views of the block

# The views carry the block's own timing, so no port gets a driver or a load:
# a driver on the clock port would be counted into every arc of the views
set sdc_dir [file dirname [info script]]
set clk_period 900.9
set hclk_period 2000.0
source [file join $sdc_dir clocks.sdc]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Count port budgets from the mean clock arrival at the registers, as in func.sdc
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

source [file join $sdc_dir ingress.sdc]
source [file join $sdc_dir egress.sdc]
source [file join $sdc_dir ahb.sdc]
source [file join $sdc_dir test.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
