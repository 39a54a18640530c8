# routing layers, for estimates on global routes
# fitted to the extraction of the routed slice; M7 carries no slice wire and keeps the kit's value
set_layer_rc -layer M2 -resistance 2.1059e-02 -capacitance 1.7752e-01
set_layer_rc -layer M3 -resistance 2.6153e-02 -capacitance 1.6425e-01
set_layer_rc -layer M4 -resistance 1.9059e-02 -capacitance 1.7832e-01
set_layer_rc -layer M5 -resistance 2.0782e-02 -capacitance 1.6068e-01
set_layer_rc -layer M6 -resistance 1.1843e-02 -capacitance 1.5853e-01

# wires before global routing
set_wire_rc -signal -resistance 3.0295e-02 -capacitance 1.9309e-01
set_wire_rc -clock -resistance 4.1987e-02 -capacitance 1.5382e-01
