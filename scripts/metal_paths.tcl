# Timing through the pins of a change

# One corner and one mode a session, as the final timing does
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Read the moved pins from the change's report
set pins {}
set stream [open $::env(CHANGES_FILE)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "pin"} {
    lappend pins [lindex $line 1]
  }
}
close $stream
if {$pins eq ""} {
  puts "metal_paths: FAIL, no pin in $::env(CHANGES_FILE)"
  exit 1
}

# Worst slack of the paths through each pin
set out [open $::env(PATHS_FILE) w]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "metal_paths: FAIL, no pin $name"
    exit 1
  }
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  }
  puts $out [join [concat $name $slacks] \t]
  puts "metal_paths: $name setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $out
