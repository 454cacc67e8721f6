# Clock tree settings

# Price the tree's wires on M5
# The platform prices clock wire at 51 ohm/um, more than twice the M5 that the
# trunks run on, which makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
