# Wire values for estimates

# Kilohms and picofarads per micron, or kilohms per cut, fitted to the
# sign-off's slow extraction of the routed layouts of both levels
# (scripts/fit_layer_rc.py). Every corner takes the slow corner's values.
# Set by corner, the global-route estimate of the layout tool gave the
# slow corner less capacitance than the same values set for all corners.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1.00000e-10
set_layer_rc -layer Metal2 -resistance 4.52925e-04 -capacitance 1.57320e-04
set_layer_rc -layer Metal3 -resistance 4.45677e-04 -capacitance 1.90246e-04
set_layer_rc -layer Metal4 -resistance 4.40581e-04 -capacitance 1.84531e-04
set_layer_rc -layer Metal5 -resistance 4.41441e-04 -capacitance 1.70362e-04
set_wire_rc -signal -resistance 1.18106e-03 -capacitance 1.77130e-04
set_wire_rc -clock -resistance 2.63450e-03 -capacitance 1.26081e-04

set_layer_rc -via Via1 -resistance 2.0000e-02
set_layer_rc -via Via2 -resistance 2.0000e-02
set_layer_rc -via Via3 -resistance 2.0000e-02
set_layer_rc -via Via4 -resistance 2.0000e-02
set_layer_rc -via TopVia1 -resistance 4.0000e-03
set_layer_rc -via TopVia2 -resistance 2.2000e-03
