# CLOCK WIRES
# The tree runs on M4 to M7, so it is estimated on M5 rather than by the platform's mean clock wire.
set_wire_rc -clock -layer M5
