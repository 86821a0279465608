# Clock wires estimated on M5
set_wire_rc -clock -layer M5
