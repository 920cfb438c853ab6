# Placement for clock power

# Price the clock pins of registers by their clocks
# Global placement then lines up the registers of each clock and clock gate,
# which shortens the leaves of the tree.
set_opt_config -area_per_power 1
puts "place_power: clock pins priced at area_per_power 1"
