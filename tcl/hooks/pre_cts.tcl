# Both flows, before clock-tree synthesis (PRE_CTS_TCL).
# The platform estimates clock wires at 51 ohm/um, where M5 has 19, and builds
# a slower tree than it needs to.
set_wire_rc -clock -layer M5
