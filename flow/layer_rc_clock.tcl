# written by scripts/fit_layer_rc.py from the clock nets of the routed partition and top of commit f5aa027; not edited by hand
# 2670 nets, capacitance residual 4.10 fF rms
# resistance in kohm and capacitance in pF per micron, as the libraries' units
set_layer_rc -layer Metal2 -resistance 4.3622e-04 -capacitance 1.4992e-04
set_layer_rc -layer Metal3 -resistance 4.3894e-04 -capacitance 1.3330e-04
set_layer_rc -layer Metal4 -resistance 4.3924e-04 -capacitance 1.3130e-04
set_layer_rc -layer Metal5 -resistance 4.3974e-04 -capacitance 1.1146e-04
