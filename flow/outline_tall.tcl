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

# Spare groups
# Bins of 20 um would leave a 2.58 um column along the east edge that never holds enough logic for
# a group, so the cells there could lie 42.6 um from one. Seven by eight equal bins of 17.51 by
# 19.88 um bound the reach from an empty corner bin to 38.6 um.
set spare_bins {7 8}
