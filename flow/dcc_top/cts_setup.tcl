# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire resistance is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5
