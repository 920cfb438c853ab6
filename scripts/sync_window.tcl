# Synchronizer window of an input pin

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# Time the pin against clk in functional mode
# The pin's edge is launched at a clk edge with no external delay, so that
# each check gives the window directly. Clock uncertainty is left out because
# the window is taken between the two pins, where jitter moves both edges
# alike, while the on-chip variation of the modes stays in.
set constraints [file join [file dirname [info script]] .. constraints]
set port $::env(WINDOW_PORT)
create_clock -name clk -period 10.0 [get_ports clk]
source [file join $constraints plb_clocks.tcl]
set_clock_uncertainty 0 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source [file join $constraints plb_ports.tcl]
set_input_delay 0 -clock clk [get_ports $port]
set_propagated_clock [all_clocks]

# Find the synchronizer's first flop
set ends [find_timing_paths -from [get_ports $port] -rise_from [get_ports $port] -path_delay max \
  -group_path_count 100 -endpoint_path_count 1]
if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
  puts "sync_window: FAIL, $port reaches [llength $ends] endpoints, not the D pin of one flop"
  exit 1
}
set data_pin [get_full_name [get_property [lindex $ends 0] endpoint]]
set flop [file dirname $data_pin]
set cell [get_full_name [get_lib_cells -of_objects [get_cells $flop]]]
puts "sync_window: first flop of $port is $flop ($cell)"

# Measure the rising edge at the flop
# Delays are taken from each pin, after the board driver's own delay.
proc measure {port data_pin} {
  set setup [lindex [find_timing_paths -from [get_ports $port] -rise_from [get_ports $port] \
    -to [get_pins $data_pin] -path_delay max] 0]
  set hold [lindex [find_timing_paths -from [get_ports $port] -rise_from [get_ports $port] \
    -to [get_pins $data_pin] -path_delay min] 0]
  set figures {}
  foreach end [list $setup $hold] {
    set data [$end path]
    set clock [$end target_clk_path]
    lappend figures [expr {([$data arrival] - [[$data start_path] arrival]) * 1e9}]
    lappend figures [expr {([$clock arrival] - [[$clock start_path] arrival]) * 1e9}]
    lappend figures [expr {[$end margin] * 1e9}]
  }
  lassign $figures data_late clock_early setup_time data_early clock_late hold_time
  set before [expr {$data_late - $clock_early + $setup_time}]
  set after [expr {$clock_late + $hold_time - $data_early}]
  return [list $data_late $data_early $clock_early $clock_late $setup_time $hold_time $before $after]
}

set figures [measure $port $data_pin]
lassign $figures data_late data_early clock_early clock_late setup_time hold_time before after

# Measure again without on-chip variation, for comparison
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [measure $port $data_pin] - - - - - - nominal_before nominal_after

# Report the corner
set corner $::env(CORNER)
puts [format "sync_window: %s data %.3f to %.3f ns, clock %.3f to %.3f ns, setup %.3f ns, hold %.3f ns" \
  $corner $data_early $data_late $clock_early $clock_late $setup_time $hold_time]
puts [format "sync_window: %s window from %.3f ns before to %.3f ns after a clk edge (%.3f and %.3f without variation)" \
  $corner $before $after $nominal_before $nominal_after]
set out [open $::env(WINDOW_FILE) w]
puts $out [join [concat $corner $flop $cell [lmap value [concat $figures $nominal_before $nominal_after] \
  {format %.4f $value}]] \t]
close $out
