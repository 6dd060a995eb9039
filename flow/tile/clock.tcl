# clock wires on M5 rather than the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5
