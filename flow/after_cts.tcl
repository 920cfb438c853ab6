# After the clock tree

source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# Read the constraints again on the built tree
# Port budgets that count from the clock's arrival at the registers take their
# reference from the tree, so the constraints are read once it stands.
set ::repair_estimate -placement
source [file join [file dirname [info script]] test_modes.tcl]
estimate_parasitics -placement

# Repair setup and hold in every mode at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
