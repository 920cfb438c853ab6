# Netlist change on a loaded layout

# laypnr's update_netlist pairs registers, macros, pads and ports by name and
# keeps every cell whose signal still serves, so buffers, the clock tree and
# the scan wiring of the base layout stay. New cells are put near their logic
# but not legalized.
proc eco_update_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "eco_update: $changed nets with other pins"
  return $changed
}
