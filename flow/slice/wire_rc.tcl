# Slice wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 and M5, well below the platform's clock wire resistance.
set_wire_rc -clock -layer M5
