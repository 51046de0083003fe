# the tree is routed on M5 and up, with about a third of the platform's estimate of resistance
set_wire_rc -clock -layer M5
