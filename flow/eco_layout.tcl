# Functional ECO on the base layout

# The base layout keeps its floorplan, pad ring, macros, power grid, clock
# tree and wires. The new netlist is taken on by the layout tool's netlist
# update, new cells and their neighbours are placed incrementally and
# legalized, new flops join the scan chains, and only nets that changed are
# routed again. Setup and hold are then
# repaired against the extracted layout, as the flow does after routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set_propagated_clock [all_clocks]
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Nets whose pins, cells or places changed since a recorded state
proc touched_nets {block before} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set same 0
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient pins
      set now_pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
          lappend now_pins [[$iterm getMTerm] getName] [$net getName]
        }
      }
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
          && $orient eq [$inst getOrient]} {
        # Unchanged cell: only nets that lost or gained this cell's pins
        foreach {pin net} $now_pins {
          if {[dict exists $pins $pin] && [dict get $pins $pin] eq $net} {
            continue
          }
          dict set touched $net 1
          if {[dict exists $pins $pin]} {
            dict set touched [dict get $pins $pin] 1
          }
        }
        foreach {pin net} $pins {
          if {![dict exists $now_pins $pin]} {
            dict set touched $net 1
          }
        }
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  # Nets of cells that went
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $entry 3] {
        dict set touched $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Record the base layout
set base [cell_state $block]
puts "eco_layout: base layout of [dict size $base] cells, fill cells aside"

# Take on the new netlist
global_route -start_incremental
source $::env(ECO_UPDATE_TCL)
# Lockup latches are held against repair, but take the clock of the flop
# that launches into them, which a new clock gate can change.
set lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lockups $inst
  }
}
eco_update_netlist $::env(ECO_NETLIST)
foreach inst $lockups {
  $inst setDoNotTouch 1
}

# Draw each new cell to the middle of the pins it connects to
# The update puts a new cell beside one neighbour, so a chain of new cells can
# run back and forth across its unit. Each pass moves every new cell to the
# mean place of the other pins on its nets, nets of many pins left out, and
# the base layout's cells anchor the chain.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend new_cells $inst
  }
}
set spread_limit 12
for {set pass 0} {$pass < 20} {incr pass} {
  set places {}
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $spread_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    lappend places [expr {$count ? [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] : ""}]
  }
  foreach inst $new_cells place $places {
    if {$place ne ""} {
      $inst setLocation {*}$place
    }
  }
}
puts "eco_layout: [llength $new_cells] new cells drawn to their pins"

# Legalize the new cells in the room of the fill cells
# Every cell that the update left where the base layout had it is held in
# place meanwhile, so that only new and changed cells move.
proc base_cells {block base} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $base $name] 1] eq [$inst getLocation]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The base layout's cells that share a net with a new cell are placed anew
# with it, so that logic that the change rebuilt around them can close up.
remove_fillers
set neighbours [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $spread_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $base [$other_inst getName]] && ![[$other_inst getMaster] isSequential]
          && ![string match hold* [$other_inst getName]]} {
        dict set neighbours [$other_inst getName] 1
      }
    }
  }
}
set held [lmap inst [base_cells $block $base] {expr {[dict exists $neighbours [$inst getName]] ? [continue] : $inst}}]
puts "eco_layout: [dict size $neighbours] cells of the base layout placed anew beside the new cells"
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stitch the new flops into the chains
source [file join $flow_dir eco_scan.tcl]

# Remove the cells that drive no load
source [file join $flow_dir eco_unloaded.tcl]
lassign [plb_unloaded::remove $block] unloaded_cells unloaded_nets
puts "eco_layout: [llength $unloaded_cells] cells without loads removed ([join $unloaded_cells {, }]),\
  [llength $unloaded_nets] nets lose their wires"
set held [base_cells $block $base]

# Keep repairs off the base layout's unchanged cells
# Setup repair in the layout constraints, where the reset's hold is false,
# otherwise turns the reset's hold buffers into plain buffers, and the tester's
# modes then miss removal.
set kept_cells {}
foreach inst $held {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}

# Buffer the nets that the update loaded past the fanout, capacitance and
# slew limits, and legalize the new buffers, the base layout held as before
# The update hangs new loads on existing buffer and reset tree leaves, which
# took one leaf from 8 loads to 72. Nets that the change left as they were
# are frozen meanwhile, because the repair would otherwise buffer some of them
# against crosstalk that no limit asks for.
set changed [dict create]
foreach net [touched_nets $block $base] {
  dict set changed [$net getName] 1
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
estimate_parasitics -placement
repair_design -verbose
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stop a trial here, before any net is routed again
if {[info exists ::env(ECO_STOP_AFTER_PLACEMENT)] && $::env(ECO_STOP_AFTER_PLACEMENT)} {
  write_db $::env(RESULTS_DIR)/3_place.odb
  puts "eco_layout: stopped after placement, [llength [touched_nets $block $base]] nets to route again"
  exit
}

# Take the wires off every net whose pins, cells or places changed
proc reroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

set changed_nets [touched_nets $block $base]
puts "eco_layout: [reroute $changed_nets] nets routed again after the change"

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
global_route -end_incremental
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Repair setup, then hold, against the extracted layout
set ::all_args $route_args
source [file join $flow_dir eco_hold.tcl]

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Fill the rows again and write the layout
filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  utl::error FLW 971 "ECO: the layout has unrouted nets."
}

# Write what the change did
set final [cell_state $block]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $final {
  if {![dict exists $base $name]} {
    incr added
  } else {
    lassign [dict get $base $name] master location
    if {$master ne [lindex $entry 0]} {
      incr resized
    } elseif {$location ne [lindex $entry 1]} {
      incr moved
    }
  }
}
dict for {name entry} $base {
  if {![dict exists $final $name]} {
    incr removed
  }
}
set routed [llength [touched_nets $block $base]]
set removed [expr {$removed - [llength [lmap name $unloaded_cells {expr {[dict exists $base $name] ? $name : [continue]}}]]}]
set stream [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $stream "cells_base [dict size $base]"
puts $stream "cells_final [dict size $final]"
puts $stream "cells_added $added"
puts $stream "cells_removed $removed"
puts $stream "cells_unloaded_removed [llength $unloaded_cells]"
puts $stream "nets_unloaded_unwired [llength $unloaded_nets]"
puts $stream "cells_resized $resized"
puts $stream "cells_moved $moved"
puts $stream "nets_routed_again $routed"
close $stream
puts "eco_layout: $added cells added, $removed removed, [llength $unloaded_cells] unloaded cells removed,\
  $resized resized, $moved moved, $routed nets routed again"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
