# written by scripts/fit_layer_rc.py from the signal nets of the routed dsb_top of commit f5aa027; not edited by hand
# 15529 nets, capacitance residual 10.70 fF rms
# resistance in kohm and capacitance in pF per micron, as the libraries' units
set_layer_rc -layer Metal2 -resistance 4.4124e-04 -capacitance 1.1405e-04
set_layer_rc -layer Metal3 -resistance 4.4044e-04 -capacitance 1.9840e-04
set_layer_rc -layer Metal4 -resistance 4.3971e-04 -capacitance 1.1793e-04
set_layer_rc -layer Metal5 -resistance 4.3586e-04 -capacitance 1.4746e-04
set_layer_rc -via Via1 -resistance 1.9965e-02
set_layer_rc -via Via2 -resistance 1.9965e-02
set_layer_rc -via Via3 -resistance 1.9965e-02
set_layer_rc -via Via4 -resistance 1.9965e-02
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal3 Metal4}
