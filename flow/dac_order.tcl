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

  # Delay each data bit whose lead is below the margin at either corner
  # Called on a loaded layout whose corners are slow and fast, each with its
  # own parasitics. A delay cell goes ahead of the bit's pad, and the bit is
  # timed again, up to max_cells cells a bit, with the new nets unextracted.
  # Returns the new cells.
  proc repair {margin cell max_cells} {
    variable data_bits
    set added {}
    for {set round 0} {$round < $max_cells} {incr round} {
      set short {}
      foreach {delay corner} {max slow min fast} {
        foreach pair [leads $delay $corner] {
          lassign $pair bit lead
          puts [format "dac_order: round %d, %s corner, dac_data\[%d\] rises %.3f ns after dac_iq" $round $corner $bit $lead]
          if {$lead < $margin && [lsearch -exact $short $bit] < 0} {
            lappend short $bit
          }
        }
      }
      if {[llength $short] == 0} {
        break
      }
      foreach bit [lsort -integer $short] {
        set pad_pin [get_pins "u_pad_dac_data_$bit/c2p"]
        set inst [insert_buffer -buffer_cell $cell -load_pins $pad_pin \
          -buffer_name "dac_order_${bit}_" -net_name "dac_order_${bit}_"]
        lappend added $inst
        puts "dac_order: $cell ahead of dac_data\[$bit\]'s pad"
      }
    }
    return $added
  }
}
