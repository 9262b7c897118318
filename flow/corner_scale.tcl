# Capacitance of extracted and estimated wires at each corner, over the
# extraction rules' nominal figure
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
