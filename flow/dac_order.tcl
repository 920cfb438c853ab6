# Order of the DAC bus pins within a word

# A far device that qualifies the DAC bus by dac_iq sees a bit of an I word
# that rises ahead of dac_iq as part of the word before. Layout therefore
# keeps dac_iq's rising edge ahead of every data bit's rising edge at the pins,
# at the slow corner's latest and the fast corner's earliest delays. Each pin
# is timed from its functional register, the one that the combiner loads, so
# the scan path into the shared data pins does not count.

namespace eval plb_dac_order {
  variable data_bits 12
  variable iq_port dac_iq
  variable register_pattern {u_combiner\.dac_(data_q\[[0-9]+\]|iq_q)}

  # The functional register that drives a DAC bus port
  proc register_of {port} {
    variable register_pattern
    set found {}
    foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[regexp $register_pattern $cell]} {
        if {$port eq "dac_iq" && [string match *dac_iq_q* $cell]} {
          lappend found $cell
        } elseif {[regexp {\[([0-9]+)\]$} $port -> bit] && [string match "*dac_data_q\\\[$bit\\\]*" $cell]} {
          lappend found $cell
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      error "dac_order: $port has [llength $found] functional registers ($found), not one"
    }
    return [lindex $found 0]
  }

  # Rising arrival at a port from its register, in ns
  # delay is max (latest) or min (earliest); corner is empty where one corner
  # is loaded.
  proc rise_arrival {port delay corner} {
    set register [register_of $port]
    set corner_args {}
    if {$corner ne ""} {
      set corner_args [list -corner $corner]
    }
    set ends [find_timing_paths -from [get_cells $register] -to [get_ports $port] -rise_to [get_ports $port] \
      -path_delay $delay {*}$corner_args]
    if {[llength $ends] != 1} {
      error "dac_order: no rising path from $register to $port"
    }
    return [expr {[[[lindex $ends 0] path] arrival] * 1e9}]
  }

  # Lead of dac_iq's rise on each data bit's rise: a list of {bit lead}
  proc leads {delay corner} {
    variable data_bits
    variable iq_port
    set iq [rise_arrival $iq_port $delay $corner]
    set result {}
    for {set bit 0} {$bit < $data_bits} {incr bit} {
      set data [rise_arrival "dac_data\[$bit\]" $delay $corner]
      lappend result [list $bit [expr {$data - $iq}]]
    }
    return $result
  }

  # Least lead over both corners, and the bits below the margin
  proc short_bits {margin} {
    set least {}
    set short {}
    foreach {delay corner} {max slow min fast} {
      foreach pair [leads $delay $corner] {
        lassign $pair bit lead
        if {$least eq "" || $lead < $least} {
          set least $lead
        }
        if {$lead < $margin && [lsearch -exact $short $bit] < 0} {
          lappend short $bit
        }
      }
    }
    return [list $least [lsort -integer $short]]
  }

  # Hold slack of a port at the fast corner, in ns
  proc hold_slack {port} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay min -corner fast]
    return [expr {[[lindex $ends 0] slack] * 1e9}]
  }

  # Buffers, inverters and delay cells between a port's pad and the first
  # cell of any other kind or net with other loads, from the pad backwards
  proc chain_cells {port} {
    set cells {}
    set pin [get_pins "u_pad_[regsub {\[([0-9]+)\]$} $port {_\1}]/c2p"]
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd)[0-9]*_[0-9]+$} $master]} {
        break
      }
      lappend cells [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $pin] != 1} {
        break
      }
    }
    return $cells
  }

  # Whether every load that a cell drives, and every load after those, leads
  # to the pad pin alone, through no register
  proc leads_only_to {cell pad_pin} {
    set pad_name [get_full_name $pad_pin]
    set frontier [list $cell]
    for {set count 0} {[llength $frontier] > 0} {incr count} {
      if {$count > 40} {
        return 0
      }
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach output [get_pins -of_objects $current -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
          if {[get_full_name $load] eq $pad_name} {
            continue
          }
          set next [get_cells -of_objects $load]
          if {![regexp {^sg13g2_(buf|inv|dlygate4sd|nand|nor|and|or|a2|o2|mux)} [get_property $next ref_name]]} {
            return 0
          }
          lappend frontier $next
        }
      }
    }
    return 1
  }

  # Cells on a DAC data bit's way from its functional register to its pad
  # that lead to that pad alone, from the register onwards
  # Hold repair can put delay cells between the register and the test
  # multiplexer ahead of the pad, where the walk back from the pad stops (run
  # f71: 1.57 ns of delay cells ahead of dac_data[5]'s multiplexer, with 0.40
  # ns of hold at the fast corner).
  proc functional_cells {port} {
    set register [register_of $port]
    set pad_pin [get_pins "u_pad_[regsub {\[([0-9]+)\]$} $port {_\1}]/c2p"]
    set cells {}
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from [get_cells $register] -to [get_ports $port] -${edge}_to [get_ports $port] \
                     -path_delay max] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          if {$name eq $register || [lsearch -exact $cells $name] >= 0} {
            continue
          }
          if {[leads_only_to $cell $pad_pin]} {
            lappend cells $name
          }
        }
      }
    }
    return $cells
  }

  # Step the delay cells on a port's way to its pad down to shorter ones, as
  # long as the port keeps keep ns of hold at the fast corner
  # The cells are taken from the far end first, and a DAC data bit's from its
  # functional path. Returns the cells changed.
  proc trim {port keep} {
    set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set changed {}
    set before [hold_slack $port]
    if {[string match "dac_data*" $port]} {
      set cells [functional_cells $port]
    } else {
      set cells [lreverse [chain_cells $port]]
    }
    foreach inst $cells {
      while {1} {
        set master [get_property [get_cells $inst] ref_name]
        set at [lsearch -exact $steps $master]
        if {$at < 0 || $at == [llength $steps] - 1} {
          break
        }
        replace_cell $inst [lindex $steps [expr {$at + 1}]]
        if {[hold_slack $port] < $keep} {
          replace_cell $inst $master
          break
        }
        if {[lsearch -exact $changed $inst] < 0} {
          lappend changed $inst
        }
      }
    }
    puts [format "dac_order: %s hold %.3f to %.3f ns at the fast corner, %d delay cells shorter" \
      $port $before [hold_slack $port] [llength $changed]]
    return $changed
  }

  # Take back the hold delay that the forwarded buses' ports do not need
  # Hold repair gives these ports more delay than their hold margin asks (run
  # f51: 0.36 to 0.45 ns of hold at the fast corner against 0.1 ns), and each
  # 0.1 ns there costs about 0.25 ns of setup at the slow corner. Every port
  # keeps keep ns, and the DAC data bits keep data_keep ns, so that dac_iq can
  # rise ahead of them.
  proc trim_ports {keep data_keep} {
    variable data_bits
    set changed {}
    foreach port {pps_out clean_iq dac_iq} {
      lappend changed {*}[trim $port $keep]
    }
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend changed {*}[trim "clean_data\[$bit\]" $keep]
    }
    for {set bit 0} {$bit < $data_bits} {incr bit} {
      lappend changed {*}[trim "dac_data\[$bit\]" $data_keep]
    }
    return $changed
  }

  # Make the DAC bus keep its order, on a loaded layout whose corners are
  # slow and fast, each with its own parasitics
  # Hold repair sizes each pin's delay on its own and can leave dac_iq with
  # more delay than its hold needs. First each delay cell on dac_iq's way to
  # its pad steps down to a shorter one, as long as dac_iq keeps hold_keep ns
  # of hold at the fast corner, until every data bit rises margin ns after
  # dac_iq. A data bit still short then gets a delay cell ahead of its pad, up
  # to max_cells cells a bit, and is timed again with the new nets unextracted.
  # Returns the cells changed and added.
  proc repair {margin cell max_cells hold_keep} {
    variable iq_port
    set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set changed {}
    lassign [short_bits $margin] least short
    puts [format "dac_order: least lead %.3f ns, %d data bits short of %.3f ns, dac_iq hold %.3f ns at the fast corner" \
      $least [llength $short] $margin [hold_slack $iq_port]]
    set candidates [lreverse [chain_cells $iq_port]]
    while {[llength $short] > 0 && [llength $candidates] > 0} {
      set inst [lindex $candidates 0]
      set master [get_property [get_cells $inst] ref_name]
      set at [lsearch -exact $steps $master]
      if {$at < 0 || $at == [llength $steps] - 1} {
        set candidates [lrange $candidates 1 end]
        continue
      }
      set shorter [lindex $steps [expr {$at + 1}]]
      replace_cell $inst $shorter
      if {[hold_slack $iq_port] < $hold_keep} {
        replace_cell $inst $master
        set candidates [lrange $candidates 1 end]
        continue
      }
      if {[lsearch -exact $changed $inst] < 0} {
        lappend changed $inst
      }
      lassign [short_bits $margin] least short
      puts [format "dac_order: %s from %s to %s, least lead %.3f ns, dac_iq hold %.3f ns" \
        $inst $master $shorter $least [hold_slack $iq_port]]
    }
    for {set round 0} {[llength $short] > 0 && $round < $max_cells} {incr round} {
      foreach bit $short {
        set pad_pin [get_pins "u_pad_dac_data_$bit/c2p"]
        set inst [insert_buffer -buffer_cell $cell -load_pins $pad_pin \
          -buffer_name "dac_order_${bit}_" -net_name "dac_order_${bit}_"]
        lappend changed [get_full_name $inst]
        puts "dac_order: $cell ahead of dac_data\[$bit\]'s pad"
      }
      lassign [short_bits $margin] least short
    }
    foreach {delay corner} {max slow min fast} {
      foreach pair [leads $delay $corner] {
        lassign $pair bit lead
        puts [format "dac_order: %s corner, dac_data\[%d\] rises %.3f ns after dac_iq" $corner $bit $lead]
      }
    }
    puts [format "dac_order: least lead %.3f ns, %d data bits short, dac_iq hold %.3f ns at the fast corner" \
      $least [llength $short] [hold_slack $iq_port]]
    return $changed
  }
}
