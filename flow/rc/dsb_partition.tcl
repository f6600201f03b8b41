# written by scripts/fit_layer_rc.py from the signal nets of the routed dsb_partition of commit f5aa027; not edited by hand
# 55390 nets, capacitance residual 2.34 fF rms
# resistance in kohm and capacitance in pF per micron, as the libraries' units
set_layer_rc -layer Metal2 -resistance 4.3635e-04 -capacitance 1.8404e-04
set_layer_rc -layer Metal3 -resistance 4.3971e-04 -capacitance 1.5218e-04
set_layer_rc -layer Metal4 -resistance 4.3909e-04 -capacitance 1.3381e-04
set_layer_rc -layer Metal5 -resistance 4.3944e-04 -capacitance 1.2471e-04
set_layer_rc -via Via1 -resistance 1.9976e-02
set_layer_rc -via Via2 -resistance 1.9976e-02
set_layer_rc -via Via3 -resistance 1.9976e-02
set_layer_rc -via Via4 -resistance 1.9976e-02
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal3 Metal4}
