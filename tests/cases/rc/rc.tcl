# Hand-written RC table: kOhm and fF per um
set_layer_rc -layer M1 -resistance 0.07 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.046 -capacitance 0.18
set_layer_rc -layer M3 -resistance 0.036 -capacitance 0.16
set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.19
set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.17
set_layer_rc -layer M6 -resistance 0.012 -capacitance 0.18
set_layer_rc -layer M7 -resistance 0.0125 -capacitance 0.15
set_layer_rc -via V1 -resistance 0.017
set_layer_rc -via V2 -resistance 0.017
set_wire_rc -signal -resistance 0.024 -capacitance 0.17
set_wire_rc -clock -resistance 0.015 -capacitance 0.17
