# Failing setup ends of a placed layout

# Read the layout at the slow corner
# Clocks stay ideal before the tree is built, as in the flow's placement, and
# wires are estimated from placement with the slow corner's layer values.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] layer_rc.tcl]
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# List every failing end with its start
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)]
set out [open $::env(ENDPOINTS_FILE) w]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%.3f\t%s\t%s" [get_property $path_end slack] $start $end]
}
close $out
puts [format "trial_endpoints: %d ends below $::env(SLACK_MAX) ns, worst %.3f ns, total %.3f ns" [llength $ends] \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Report the worst path of each start and end pair named on the command line
set paths_file [open $::env(PATHS_FILE) w]
close $paths_file
if {[info exists ::env(WORST_PATHS)] && [file exists $::env(WORST_PATHS)]} {
  set input [open $::env(WORST_PATHS)]
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] group start end
    puts "trial_endpoints: worst path of $group"
    set pins [get_pins -quiet $end]
    if {[llength $pins] == 0} {
      set pins [get_ports $end]
    }
    report_checks -path_delay max -to $pins -fields {fanout cap slew} -digits 3 >> $::env(PATHS_FILE)
  }
  close $input
}
