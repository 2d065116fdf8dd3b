# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops the flow's drop analysis with
# PSM-0021. The resistance per um is that of a minimum-width wire in the
# platform's rcx_patterns.rules; the capacitance is M7's, since no signal uses
# M8 or M9.
set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1.47030E-01
