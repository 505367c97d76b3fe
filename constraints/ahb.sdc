# AHB-Lite subordinate

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_edge -max [expr {0.40 * $hclk_period}] $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric_edge -max [expr {0.40 * $hclk_period}] $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs
