# Wire estimates for the row
# Over the tiles the top's signals can run only on M6 and M7, and its long
# nets cross the tiles, so signal wires are estimated on those two layers
# rather than on the platform's mix of the lower ones.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5
