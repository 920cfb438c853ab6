# Layout constraints, the tester's modes and the memory test

# Time the tester's modes and the memory test beside the layout constraints
# The layout constraints bound the host pins and the chip reset as
# asynchronous inputs, while in scan shift and capture the tester drives them
# on clk, so their hold and removal against the built tree are seen only in
# those modes. The memory test's compares are false in the layout constraints
# and timed at the memory test's own period. Each mode is timed at every
# corner, and repairs see them all.
source [file join [file dirname [info script]] modes.tcl]
plb_define_modes ""
puts "test_modes: timing [llength [sta::scenes]] scenes"

# Repair setup and hold each at its own corner's wire loads
# With both corners in one session the estimates give every corner the same
# wire capacitance, so hold at the fast corner would be judged with the slow
# corner's loads and come out about 50 ps better than sign-off finds it.
if {![info exists ::repair_estimate]} {
  set ::repair_estimate -global_routing
}
source [file join [file dirname [info script]] rx_trim.tcl]
if {[info procs ::repair_timing_both_corners] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both_corners
  proc ::repair_timing_helper {args} {
    ::repair_timing_both_corners -setup {*}$args
    layer_rc_for fast
    estimate_parasitics $::repair_estimate
    ::repair_timing_both_corners -hold {*}$args
    plb_rx_trim::trim_inputs $::env(RX_HOLD_KEEP)
    layer_rc_for slow
    estimate_parasitics $::repair_estimate
  }
}
