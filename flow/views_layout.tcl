# Hand-off abstract and netlist

read_db $::env(ODB_FILE)

# Write the abstract
write_abstract_lef $::env(VIEW_DIR)/plb_chip.lef

# Write the routed netlist without the cells that hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(sg13g2_(Filler|Corner|fill_|decap_)|bondpad_)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_DIR)/plb_chip.v
puts "views: wrote plb_chip.lef and plb_chip.v"
