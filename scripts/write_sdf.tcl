# Delays of the routed layout for one corner
# Write one corner in each session, because with several corners loaded a
# generated clock's latency mixes them.

read_db $::env(ODB_FILE)
foreach library $::env(SDF_LIBS) {
  read_liberty $library
}
read_sdc $::env(SDF_SDC)
read_spef $::env(SPEF_FILE)

# Propagate the clocks through the routed tree
# With ideal clocks the tree's buffers are timed from an ideal edge, and their
# wires get no delay.
set_propagated_clock [all_clocks]

# Write the delays and timing checks
write_sdf -digits 4 -compute_unused_arcs $::env(SDF_FILE)
puts "write_sdf: wrote $::env(SDF_FILE) from [file tail $::env(SPEF_FILE)]"
