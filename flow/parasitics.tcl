source $::env(PLATFORM_DIR)/setRC.tcl

# The trees' trunks run on M5 and above, so clock wires are estimated with M5's values rather
# than the platform's average of the lower layers.
set_wire_rc -clock -layer M5
