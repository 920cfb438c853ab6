# Scan and pad plan of the base layout

# The new netlist comes from synthesis, without the cells that the floorplan
# and scan stitching added. This writes, for the base layout, every such cell
# and every test pin's logical source, traced back through buffers, so that
# the netlist of the change can be given the same scan chains and pad ring.
source [file join [file dirname [info script]] scan_common.tcl]

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set plan [open $::env(ECO_PLAN) w]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_slgcp_1}

# Name the driver of a net behind its buffers and inverter pairs, as a cell pin or a port
proc logical_source {net} {
  set start [$net getName]
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        utl::error FLW 941 "ECO plan: net $start has no driver."
      }
      set source [list port [[lindex $bterms 0] getName]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      set source [list pin [plb_scan::plain_name [$inst getName]] [[$driver getMTerm] getName]]
      break
    }
    set net [plb_scan::pin_net $inst A]
  }
  if {$inverted} {
    utl::error FLW 942 "ECO plan: net $start is an inversion of [lindex $source 1]."
  }
  return $source
}

proc plan_pin {plan inst pin} {
  set net [plb_scan::pin_net $inst $pin]
  if {$net eq "NULL"} {
    return
  }
  puts $plan [list plan_pin [plb_scan::plain_name [$inst getName]] $pin {*}[logical_source $net]]
}

# Cells that synthesis does not make: pad ring, bond pads, lockups and their ties
set counts [dict create cell 0 scan 0 pin 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plb_scan::plain_name [$inst getName]]
  set type [$master getType]
  if {[string match scan_lockup_* $name]} {
    puts $plan [list plan_cell $name $master_name]
    dict incr counts cell
    # A lockup opens on the clock of the flop that launches into it
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GATE_N"} {
        set launch [lindex [logical_source [plb_scan::pin_net $inst D]] 1]
        puts $plan [list plan_clock $name GATE_N $launch]
        dict incr counts pin
      } elseif {[$iterm isInputSignal]} {
        plan_pin $plan $inst $pin
        dict incr counts pin
      }
    }
  } elseif {[string match PAD* $type] || [string match COVER* $type] || [string match RING $type]
            || ([string match BLOCK* $type] && ![string match RM_IHPSG13_* $master_name])} {
    puts $plan [list plan_cell $name $master_name]
    dict incr counts cell
    # Bond pads sit on the port nets, which keep their names
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        puts $plan [list plan_net $name [[$iterm getMTerm] getName] [$net getName]]
        dict incr counts pin
      }
    }
  } elseif {[lsearch -exact $scan_masters $master_name] >= 0} {
    puts $plan [list plan_scan $name $master_name]
    dict incr counts scan
    foreach pin {SCD SCE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        plan_pin $plan $inst $pin
        dict incr counts pin
      }
    }
  }
}

# Ends of the chains at their hookup buffers
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_scan_out_[0-9]+$} [plb_scan::plain_name [$inst getName]]]} {
    plan_pin $plan $inst A
    dict incr counts pin
  }
}
close $plan
puts "eco_base_plan: [dict get $counts cell] cells, [dict get $counts scan] scan cells, [dict get $counts pin] test pins written to $::env(ECO_PLAN)"
