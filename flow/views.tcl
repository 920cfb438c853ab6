# Hand-off timing view of one corner
# Each corner is written in a session of its own, because with several
# corners loaded the faster views take the slow corner's delays.

read_db $::env(ODB_FILE)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)

# Propagate the clocks through the routed tree
# The constraints leave the clocks ideal, and a model written so leaves the
# tree's latency out of every arc, which moved the port slacks by 1.3 to 1.7 ns
# at the slow corner.
set_propagated_clock [all_clocks]

# Write the timing model
set corner $::env(VIEW_CORNER)
write_timing_model -library_name plb_chip_$corner $::env(VIEW_DIR)/plb_chip_$corner.lib
puts "views: wrote plb_chip_$corner.lib from [file tail $::env(SPEF_FILE)]"
