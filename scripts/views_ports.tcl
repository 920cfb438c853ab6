# Port timing of the layout or of one timing view

foreach library $::env(PORTS_LIBS) {
  read_liberty $library
}

# Read the layout with its parasitics, or wrap the view's cell in a netlist
if {$::env(PORTS_NETLIST) eq "layout"} {
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
  set source [file tail $::env(SPEF_FILE)]
} else {
  read_liberty $::env(VIEW_LIB)
  set cell [get_lib_cells */plb_chip]
  set scalars {}
  set buses {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [regsub {^.*/} [get_full_name $pin] {}]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name match bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      lappend scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach {name direction} $scalars {
    lappend declarations "  $direction $name;"
    lappend connections "    .$name\($name\)"
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    lappend declarations "  [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    lappend connections "    .$bus\($bus\)"
  }
  set wrapper [file rootname $::env(PORTS_FILE)].v
  set stream [open $wrapper w]
  puts $stream "module plb_board ([join [concat [dict keys $scalars] [dict keys $buses]] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  plb_chip u_chip (\n[join $connections ,\n]\n  );\nendmodule"
  close $stream
  read_verilog $wrapper
  link_design plb_board
  set source [file tail $::env(VIEW_LIB)]
}

read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# Find the worst slack of each port against its bus clock
proc worst {direction port delay clock} {
  set worst none
  foreach path [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint_clock [get_property $path endpoint_clock]
    if {$endpoint_clock eq "" || [get_name $endpoint_clock] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Time each port with and without the clock reconvergence credit
set buses {
  to {dac_data[*] dac_iq pps_out} dac_clk
  to {clean_data[*] clean_iq} clean_clk
  from {rx_data[*] rx_iq} rx_clk
}
set rows {}
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach {direction pins clock} $buses {
    foreach port [get_ports -quiet $pins] {
      foreach {delay side} {max setup min hold} {
        dict lappend rows [list [get_full_name $port] $side] [worst $direction $port $delay $clock]
      }
    }
  }
}
set stream [open $::env(PORTS_FILE) w]
dict for {key slacks} $rows {
  puts $stream [join [concat $key $slacks] \t]
}
puts $stream end
close $stream
puts "views-ports: $::env(PORTS_NETLIST) from $source, [dict size $rows] port checks"
