# Egress stream

set egress_outputs [get_ports {out_valid out_data[*] out_addr[*]}]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
