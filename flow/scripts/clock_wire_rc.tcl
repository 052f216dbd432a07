# CLOCK WIRE ESTIMATES
# The tree builder and the clock-tree stage's timing estimate clock wires
# as M5, over the kit's layer values that the flow reads first. Reports on
# a clock-tree database read this file too, so that they time the tree
# with the wires that it was built for.
set_wire_rc -clock -layer M5
