source $::env(PLATFORM_DIR)/setRC.tcl

# The top's signal wires are mostly long runs in the channels and strips. The platform's blanket estimate, about
# 32 ohm/um, is fitted to flat blocks on M2 to M4 and had the resizer buffer those runs where no row is. Before
# global route they are estimated at the mean of M4 to M7, where much of their length lies; after it, from the routes.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5
