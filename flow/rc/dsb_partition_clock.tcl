# written by scripts/fit_layer_rc.py from the clock nets of the routed dsb_partition of commit f5aa027; not edited by hand
# 1637 nets, capacitance residual 4.38 fF rms
# resistance in kohm and capacitance in pF per micron, as the libraries' units
set_layer_rc -layer Metal2 -resistance 4.3629e-04 -capacitance 1.4425e-04
set_layer_rc -layer Metal3 -resistance 4.3878e-04 -capacitance 1.4313e-04
set_layer_rc -layer Metal4 -resistance 4.3930e-04 -capacitance 1.2517e-04
set_layer_rc -layer Metal5 -resistance 4.3954e-04 -capacitance 1.2315e-04
