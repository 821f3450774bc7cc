# Portrait outline: the base's core with its sides exchanged

# Floorplan
# The aspect is width over height, as the floorplan sizes it.
set core_aspect 0.77
set core_size {122.58 159.03}

# Pins
# A port buffer stands beside its pin. In the corners of this outline the placer leaves the 20 um
# spare bins empty, so a buffer there lay 45 um from the nearest spare group (scratch placement
# of ebec745). Keeping pins 12 um from the corners puts every buffer within reach.
set pin_corner_avoidance 12
