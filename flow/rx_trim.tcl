# Hold delay on the receive inputs

# Hold repair pads the receive bus's inputs for the scan modes, where the
# tester drives them at the clk edge, and its delay cells come in steps: it
# left them 0.30 to 0.42 ns of hold at the fast corner (run f58), and the same
# delay costs about 2.5 times as much setup at the slow corner, where these
# inputs then set the functional margin. Each delay cell between an input's
# pad and a register, on the input's path of least hold, steps down to a
# shorter one while the input keeps the hold given, in every scene of the fast
# corner.
namespace eval plb_rx_trim {
  variable steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

  # Scenes of the fast corner, in every mode
  proc fast_scenes {} {
    set scenes {}
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {$name eq "fast" || [string match *_fast $name]} {
        lappend scenes $name
      }
    }
    return $scenes
  }

  # Worst hold of the paths from an input port
  proc hold_slack {port scenes} {
    set worst ""
    foreach scene $scenes {
      foreach end [find_timing_paths -from [get_ports $port] -path_delay min -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  # Buffers and delay cells on an input's path of least hold
  proc path_cells {port scenes} {
    set worst ""
    foreach scene $scenes {
      foreach end [find_timing_paths -from [get_ports $port] -path_delay min -scenes $scene -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
    }
    set cells {}
    if {$worst eq ""} {
      return $cells
    }
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""
          || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[regexp {^sg13g2_(buf|dlygate4sd)[0-9]*_[0-9]+$} [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
    return $cells
  }

  # Step the delay cells of each receive input down while it keeps keep ns
  # of hold, and return the cells changed
  proc trim_inputs {keep} {
    variable steps
    set scenes [fast_scenes]
    if {[llength $scenes] == 0} {
      error "rx_trim: no scene of the fast corner"
    }
    set ports [list rx_iq]
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend ports "rx_data\[$bit\]"
    }
    set changed {}
    foreach port $ports {
      set before [hold_slack $port $scenes]
      set stepped 1
      while {$stepped} {
        set stepped 0
        foreach inst [path_cells $port $scenes] {
          set master [get_property [get_cells $inst] ref_name]
          set at [lsearch -exact $steps $master]
          if {$at < 0 || $at == [llength $steps] - 1} {
            continue
          }
          replace_cell $inst [lindex $steps [expr {$at + 1}]]
          if {[hold_slack $port $scenes] < $keep} {
            replace_cell $inst $master
            continue
          }
          if {[lsearch -exact $changed $inst] < 0} {
            lappend changed $inst
          }
          set stepped 1
          break
        }
      }
      puts [format "rx_trim: %s hold %.3f to %.3f ns at the fast corner" $port $before [hold_slack $port $scenes]]
    }
    puts "rx_trim: [llength $changed] delay cells shorter on the receive inputs, scenes [join $scenes {, }]"
    return $changed
  }
}
