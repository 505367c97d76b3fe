# Scan ports

# Chains 0 to 15 shift on the core clock and chain 16 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

set_input_delay {*}$fabric_edge -max [expr {0.45 * $hclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_edge -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[16]}]

# Test controls come from the tester with the core clock
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
