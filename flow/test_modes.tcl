# Layout constraints, the tester's modes and the memory test

# Time the tester's modes and the memory test beside the layout constraints
# The layout constraints bound the host pins and the chip reset as
# asynchronous inputs, while in scan shift and capture the tester drives them
# on clk, so their hold and removal against the built tree are seen only in
# those modes. The memory test's compares are false in the layout constraints
# and timed at the memory test's own period. Each mode is timed at every
# corner, and repairs see them all.
set ::clock_tree_built 1
set_mode layout
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
set layout_period $::env(PERIOD)
foreach sdc_file $::env(TEST_SDC_FILES) {
  set mode [regsub {^plb_} [file rootname [file tail $sdc_file]] {}]
  set ::env(PERIOD) $::env(PERIOD_$mode)
  read_sdc -mode $mode $sdc_file
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set ::env(PERIOD) $layout_period
set_mode layout
puts "test_modes: timing [llength [sta::scenes]] scenes"

# Repair setup and hold each at its own corner's wire loads
# With both corners in one session the estimates give every corner the same
# wire capacitance, so hold at the fast corner would be judged with the slow
# corner's loads and come out about 50 ps better than sign-off finds it.
if {![info exists ::repair_estimate]} {
  set ::repair_estimate -global_routing
}
if {[info procs ::repair_timing_both_corners] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both_corners
  proc ::repair_timing_helper {args} {
    ::repair_timing_both_corners -setup {*}$args
    layer_rc_for fast
    estimate_parasitics $::repair_estimate
    ::repair_timing_both_corners -hold {*}$args
    layer_rc_for slow
    estimate_parasitics $::repair_estimate
  }
}
