# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, at about 19 ohm/um, so the builder is given M5's figures.
set_wire_rc -clock -layer M5
