# Final timing of one corner in one mode

# Each session loads one corner and one mode, as sign-off does, because with
# several corners a generated clock's latency and a SPEF read once mix them.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Report the worst slacks and paths
set name $::env(TIMING_NAME)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $::env(TIMING_DIR)/$name.tsv w]
puts $out [format "%s\t%.4f\t%.4f" $name $setup $hold]
close $out
puts [format "final_timing: %s setup %.3f hold %.3f" $name $setup $hold]
report_checks -path_delay min -group_path_count 3 -digits 4 > $::env(TIMING_DIR)/${name}_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 4 > $::env(TIMING_DIR)/${name}_setup.rpt

# Report the worst slack of each group of pins
# These are the port timing figures that the integration notes give.
set port_groups {
  dac {dac_data[*] dac_iq} to
  pps_out {pps_out} to
  clean {clean_data[*] clean_iq} to
  rx {rx_data[*] rx_iq} from
  jtag_in {jtag_tms jtag_tdi} from
  jtag_tdo {jtag_tdo} to
}
set out [open $::env(TIMING_DIR)/${name}_ports.tsv w]
foreach {group pins direction} $port_groups {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -$direction [get_ports $pins] -path_delay $delay -group_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  }
  puts $out [join [concat $group $slacks] \t]
}
close $out

# Report the worst paths of each scan input, and those into its chain's input latch
set out [open $::env(TIMING_DIR)/${name}_scan_inputs.tsv w]
puts $out [join {input setup setup_end hold hold_end latch_setup latch_hold} \t]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [get_ports "rx_data\[$chain\]"]
  set row [list "rx_data\[$chain\]"]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      lappend row none none
    } else {
      lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
  }
  set latch_pin [get_pins -quiet scan_lockup_in_$chain/D]
  foreach delay {max min} {
    set path ""
    if {$latch_pin ne ""} {
      set path [lindex [find_timing_paths -from $port -to $latch_pin -path_delay $delay -group_path_count 1] 0]
    }
    if {$path eq ""} {
      lappend row none
    } else {
      lappend row [format %.3f [get_property $path slack]]
    }
  }
  puts $out [join $row \t]
}
close $out
