# Portrait outline: the base's core with its sides exchanged

# Floorplan
# The aspect is width over height, as the floorplan sizes it.
set core_aspect 0.77
set core_size {122.58 159.03}
