# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5 (about 19 ohm/um) rather than at the platform's
# 51 ohm/um, since the tree is routed on M4 and above.
set_wire_rc -clock -layer M5
