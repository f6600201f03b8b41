# written by scripts/fit_layer_rc.py from the clock nets of the routed dsb_top of commit f5aa027; not edited by hand
# 1033 nets, capacitance residual 3.20 fF rms
# resistance in kohm and capacitance in pF per micron, as the libraries' units
set_layer_rc -layer Metal2 -resistance 4.3616e-04 -capacitance 1.4028e-04
set_layer_rc -layer Metal3 -resistance 4.3896e-04 -capacitance 1.3022e-04
set_layer_rc -layer Metal4 -resistance 4.3949e-04 -capacitance 1.1773e-04
set_layer_rc -layer Metal5 -resistance 4.3978e-04 -capacitance 1.0909e-04
