# Ingress stream

set ingress_inputs [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs

set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]
