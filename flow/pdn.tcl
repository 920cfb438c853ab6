# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE

# Ring on the top metals
# It fills the margin between the core and the pad cells, and runs round the
# whole core box, so it passes along the outer edges of the notch. Each core
# supply pad is joined to it by its own strap after the grid is built.
# TopMetal1 runs on the east and west sides, TopMetal2 on the north and south.
# The kit wants 5 um beside a TopMetal2 line wider than 5.0 um where two lines
# run side by side for over 50 um (rule TM2.bR), and the margin has no room for
# that between two lines of 6 um. So the TopMetal2 lines are 5.0 um wide, and
# the 4 um between them keeps the ring's outer edge 16.5 um from the core, as
# on TopMetal1.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {6.0 5.0} -spacings {2.0 4.0} \
  -core_offsets 2.5

# Rails and straps
# TopMetal1 runs upright, and Metal5 and TopMetal2 across. The cells' rails
# reach TopMetal1 through via stacks where they cross it. Metal5 runs along the
# rails and joins TopMetal1 only, so each Metal5 strap lies midway between two
# rails, 0.58 um clear of the via stacks; a strap nearer them leaves the rails
# without vias. The via stacks from the rails take six cuts each rather than
# the strap's whole width, which leaves Metal2 and Metal4 tracks free under
# TopMetal1 and clears the last overflow of global routing.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 1.89 -spacing 13.12 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the
# whole macro, so Metal5 straps across each macro tie them to the TopMetal1
# straps of the core grid.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -orient {R0 MX} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
