# Scan chains after the change

# The base layout's chains stand as they were, less any flop that is gone
# and any flop that must leave a chain that is now too long for its share.
# New flops join at the links between two flops of their clock domain where
# they add the least wire, cheapest first, and a chain takes no more once it
# reaches its share, so chains end within one flop of each other and in
# placement order. The chain report is written again for the checks.
source [file join [file dirname [info script]] scan_common.tcl]

namespace eval plb_eco_scan {
  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc domain {inst} {
    set clock [plb_scan::clock_root [plb_scan::pin_net $inst CLK]]
    return [lindex $clock 0][expr {[lindex $clock 1] ? "~" : ""}]
  }
}

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# Read the base chain report
set chains [dict create]
set header {}
set stream [open $::env(ECO_BASE_SCAN_REPORT)]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 5 && [lsearch -exact {flop lockup input} [lindex $words 2]] >= 0} {
    lassign $words chain position kind name clock
    dict lappend chains $chain [list $kind $name $clock]
  }
}
close $stream
set chain_count [dict size $chains]
if {$chain_count == 0} {
  utl::error FLW 961 "ECO scan: no chains in $::env(ECO_BASE_SCAN_REPORT)."
}

# Drop the flops that are gone
set gone {}
dict for {chain elements} $chains {
  set kept {}
  foreach element $elements {
    lassign $element kind name clock
    if {[plb_scan::find_inst $block $name] eq "NULL"} {
      lappend gone $name
    } else {
      lappend kept $element
    }
  }
  dict set chains $chain $kept
}

proc flop_count {elements} {
  return [llength [lsearch -all -index 0 $elements flop]]
}

# Pin that takes the scan data after position k of a chain
proc next_scan_pin {chain elements k} {
  if {$k + 1 < [llength $elements]} {
    lassign [lindex $elements [expr {$k + 1}]] kind name
    set inst [plb_scan::find_inst $::block $name]
    return [$inst findITerm [expr {$kind eq "flop" ? "SCD" : "D"}]]
  }
  return [[plb_scan::find_inst $::block u_core.u_scan_out_$chain] findITerm A]
}

# Place of the cell that takes the scan data after position k
proc next_place {chain elements k} {
  return [plb_eco_scan::center [[next_scan_pin $chain $elements $k] getInst]]
}

# Read the new flops
set new_flops {}
set stream [open $::env(ECO_NEW_FLOPS)]
while {[gets $stream name] >= 0} {
  if {$name ne ""} {
    lappend new_flops $name
  }
}
close $stream

# Final lengths may differ by one: every chain stops at the ceiling, and only
# as many chains as the remainder leaves may reach it.
set total [llength $new_flops]
dict for {chain elements} $chains {
  incr total [flop_count $elements]
}
set ceiling [expr {($total + $chain_count - 1) / $chain_count}]
set at_ceiling [expr {$total % $chain_count == 0 ? $chain_count : $total % $chain_count}]
proc eligible {chains ceiling at_ceiling} {
  set full 0
  dict for {chain elements} $chains {
    if {[flop_count $elements] >= $ceiling} {
      incr full
    }
  }
  set open {}
  dict for {chain elements} $chains {
    set count [flop_count $elements]
    if {$count < $ceiling - 1 || ($count == $ceiling - 1 && $full < $at_ceiling)} {
      lappend open $chain
    }
  }
  return $open
}

# Cheapest link of one chain for a flop: between two flops of its domain
# The chain's last link ends on its hookup buffer, which the floorplan keeps
# from every change.
proc best_link {chain elements inst domain} {
  set place [plb_eco_scan::center $inst]
  set best ""
  for {set k 0} {$k + 1 < [llength $elements]} {incr k} {
    lassign [lindex $elements $k] kind here clock
    if {$kind ne "flop" || $clock ne $domain} {
      continue
    }
    lassign [lindex $elements [expr {$k + 1}]] next_kind next_name next_clock
    if {$next_kind ne "flop" || $next_clock ne $domain} {
      continue
    }
    set a [plb_eco_scan::center [plb_scan::find_inst $::block $here]]
    set b [next_place $chain $elements $k]
    set cost [expr {[plb_eco_scan::distance $a $place] + [plb_eco_scan::distance $place $b] - [plb_eco_scan::distance $a $b]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $chain $k]
    }
  }
  return $best
}

# Take flops off the chains that removed flops left too long
# No chain may keep more than the ceiling, and only as many as the remainder
# allows may keep that. The flops over it leave from between two flops of
# their own domain where the move costs the least wire, and are stitched again
# with the new flops.
proc detach_saving {chain elements k} {
  lassign [lindex $elements $k] kind name clock
  if {$kind ne "flop" || $k == 0} {
    return ""
  }
  lassign [lindex $elements [expr {$k - 1}]] before_kind before_name before_clock
  if {$before_kind ne "flop" || $before_clock ne $clock} {
    return ""
  }
  lassign [lindex $elements [expr {$k + 1}]] next_kind next_name next_clock
  if {$next_kind ne "flop" || $next_clock ne $clock} {
    return ""
  }
  set a [plb_eco_scan::center [plb_scan::find_inst $::block $before_name]]
  set here [plb_eco_scan::center [plb_scan::find_inst $::block $name]]
  set b [next_place $chain $elements $k]
  return [expr {[plb_eco_scan::distance $a $here] + [plb_eco_scan::distance $here $b] - [plb_eco_scan::distance $a $b]}]
}

proc detach {chain k} {
  set elements [dict get $::chains $chain]
  set name [lindex $elements $k 1]
  set inst [plb_scan::find_inst $::block $name]
  set scd [$inst findITerm SCD]
  set in_net [$scd getNet]
  set far [next_scan_pin $chain $elements $k]
  set out_net [$far getNet]
  set q_net [plb_scan::pin_net $inst Q]
  $far disconnect
  $far connect $in_net
  $scd disconnect
  $scd connect $q_net
  if {$out_net ne $q_net} {
    plb_scan::drop_unloaded $out_net
  }
  dict set ::chains $chain [lreplace $elements $k $k]
}

set moved_flops {}
set saved_wire 0.0
while {1} {
  set over {}
  set full {}
  dict for {chain elements} $chains {
    set count [flop_count $elements]
    if {$count > $ceiling} {
      lappend over $chain
    } elseif {$count == $ceiling} {
      lappend full $chain
    }
  }
  if {[llength $over] == 0 && [llength $full] > $at_ceiling} {
    set over $full
  }
  if {[llength $over] == 0} {
    break
  }
  # Of the flops that save most where they are, take the one that costs
  # least once stitched into an open chain
  set open [eligible $chains $ceiling $at_ceiling]
  set best ""
  foreach chain $over {
    set elements [dict get $chains $chain]
    set savings {}
    for {set k 0} {$k < [llength $elements]} {incr k} {
      set saving [detach_saving $chain $elements $k]
      if {$saving ne ""} {
        lappend savings [list $saving $k]
      }
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $savings] 0 29] {
      lassign $candidate saving k
      lassign [lindex $elements $k] kind name clock
      set inst [plb_scan::find_inst $block $name]
      foreach target $open {
        if {$target == $chain} {
          continue
        }
        set link [best_link $target [dict get $chains $target] $inst $clock]
        if {$link ne "" && ($best eq "" || [lindex $link 0] - $saving < [lindex $best 0])} {
          set best [list [expr {[lindex $link 0] - $saving}] $saving $chain $k]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "ECO scan: no flop of chains [join $over {, }] can leave for an open chain of its domain."
  }
  lassign $best cost saving chain k
  set name [lindex [dict get $chains $chain] $k 1]
  detach $chain $k
  lappend moved_flops $name
  set saved_wire [expr {$saved_wire + $saving / $units}]
  puts [format "eco_scan: %s leaves chain %d at position %d, %.0f um less scan wire" $name $chain $k [expr {$saving / $units}]]
}

# Stitch the flop with the cheapest link first, until all have joined
set waiting [dict create]
foreach name [concat $new_flops $moved_flops] {
  set inst [plb_scan::find_inst $block $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "ECO scan: new flop $name is missing."
  }
  set links [dict create]
  set domain [plb_eco_scan::domain $inst]
  dict for {chain elements} $chains {
    dict set links $chain [best_link $chain $elements $inst $domain]
  }
  dict set waiting $name [dict create inst $inst domain $domain links $links]
}
set added_wire [expr {-$saved_wire}]
while {[dict size $waiting] > 0} {
  set open [eligible $chains $ceiling $at_ceiling]
  set pick ""
  dict for {name entry} $waiting {
    foreach chain $open {
      set link [dict get $entry links $chain]
      if {$link ne "" && ($pick eq "" || [lindex $link 0] < [lindex $pick 1 0])} {
        set pick [list $name $link]
      }
    }
  }
  if {$pick eq ""} {
    utl::error FLW 963 "ECO scan: no open chain has a link of the domain of [join [dict keys $waiting] {, }]."
  }
  lassign $pick name link
  lassign $link cost chain k
  set inst [dict get $waiting $name inst]
  set domain [dict get $waiting $name domain]
  set elements [dict get $chains $chain]

  # Take the new flop's scan data from the link, and feed the link's far end
  set far [next_scan_pin $chain $elements $k]
  set link_net [$far getNet]
  set q_net [plb_scan::pin_net $inst Q]
  set scd [$inst findITerm SCD]
  set loop_net [$scd getNet]
  $scd disconnect
  $scd connect $link_net
  $far disconnect
  $far connect $q_net
  if {$loop_net ne "NULL" && $loop_net ne $q_net} {
    plb_scan::drop_unloaded $loop_net
  }
  set elements [linsert $elements [expr {$k + 1}] [list flop [plb_scan::plain_name [$inst getName]] $domain]]
  dict set chains $chain $elements
  dict unset waiting $name
  set added_wire [expr {$added_wire + $cost / $units}]
  puts [format "eco_scan: %s joins chain %d after position %d, %.0f um more scan wire" [plb_scan::plain_name $name] $chain $k [expr {$cost / $units}]]

  # The chain's links changed, so its best link is found again for the others
  dict for {other entry} $waiting {
    dict set waiting $other links $chain [best_link $chain $elements [dict get $entry inst] [dict get $entry domain]]
  }
}

# Take each new flop's scan enable from the nearest leaf of the enable tree
# that has room, as the tree's fanout limit of 8 allows
set enable_limit 8
set leaves [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [lsearch -exact $new_flops [plb_scan::plain_name [$inst getName]]] >= 0} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set leaves [$net getName] [list $net [llength [$net getITerms]] [plb_eco_scan::center [$driver getInst]]]
}
set moved_enables 0
foreach name $new_flops {
  set inst [plb_scan::find_inst $block $name]
  set iterm [$inst findITerm SCE]
  set place [plb_eco_scan::center $inst]
  set best ""
  dict for {leaf entry} $leaves {
    lassign $entry net pins driver_place
    # Pins count the driver too
    if {$pins - 1 >= $enable_limit} {
      continue
    }
    set distance [plb_eco_scan::distance $place $driver_place]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "ECO scan: no leaf of the scan enable tree has room for $name."
  }
  lassign [dict get $leaves [lindex $best 1]] net pins driver_place
  set old [$iterm getNet]
  if {$old ne $net} {
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
      plb_scan::drop_unloaded $old
    }
    dict set leaves [lindex $best 1] [list $net [expr {$pins + 1}] $driver_place]
    incr moved_enables
  }
}
puts "eco_scan: $moved_enables new flops take their scan enable from leaves of the enable tree"

# Build a tree under each new clock gate
# A gate that the change adds drives its flops straight, so its net gets a
# tree of its own, with the fanout of 8 and skew bound of the flow's tree.
set new_gates {}
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]] || [dict exists $::base [$inst getName]]} {
    continue
  }
  lappend new_gates [plb_scan::plain_name [$inst getName]]
  set net [plb_scan::pin_net $inst GCLK]
  if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $enable_limit} {
    lappend gate_nets [$net getName]
  }
}
if {[llength $gate_nets] > 0} {
  clock_tree_synthesis -clk_nets $gate_nets -sink_clustering_size $enable_limit -max_skew 0.3
}
puts "eco_scan: [llength $new_gates] new clock gates, [llength $gate_nets] given a tree of their own"

# Take each new flop's and gate's clock from the nearest leaf of its own
# clock that has room, since the update can hang it on a leaf that is already
# full
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      return [list [$inst getName] $inverted]
    }
    set net [plb_scan::pin_net $inst A]
  }
  return [list NULL 0]
}
set clock_leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [lsearch -exact $new_flops [plb_scan::plain_name [$inst getName]]] >= 0} {
    continue
  }
  set net [plb_scan::pin_net $inst CLK]
  if {$net eq "NULL" || [dict exists $clock_leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set clock_leaves [$net getName] [list $net [clock_source $net] [plb_eco_scan::center [$driver getInst]]]
}
set moved_clocks 0
foreach name [concat $new_flops $new_gates] {
  set inst [plb_scan::find_inst $block $name]
  set iterm [$inst findITerm CLK]
  set now [$iterm getNet]
  set loads [expr {[llength [$now getITerms]] - 1}]
  if {$loads <= $enable_limit} {
    continue
  }
  set source [clock_source $now]
  set place [plb_eco_scan::center $inst]
  set best ""
  dict for {leaf entry} $clock_leaves {
    lassign $entry net leaf_source driver_place
    if {$leaf_source ne $source || [llength [$net getITerms]] - 1 >= $enable_limit} {
      continue
    }
    set distance [plb_eco_scan::distance $place $driver_place]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 966 "ECO scan: no leaf of clock [lindex $source 0] has room for $name."
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  incr moved_clocks
}
puts "eco_scan: $moved_clocks new flops and gates moved to clock leaves with room"

# Write the chain report again, with wire measured from cell to cell
set report_file $::env(ECO_SCAN_REPORT)
set rows {}
set lines {}
set flop_total 0
set lockup_total 0
set input_total 0
set wire_total 0.0
dict for {chain elements} [lsort -stride 2 -integer -index 0 $chains] {
  set wire 0.0
  set previous [plb_eco_scan::center [plb_scan::find_inst $block u_pad_rx_data_$chain]]
  set position 0
  foreach element $elements {
    lassign $element kind name clock
    set here [plb_eco_scan::center [plb_scan::find_inst $block $name]]
    set wire [expr {$wire + [plb_eco_scan::distance $previous $here]}]
    set previous $here
    lappend lines [format "%d %d %s %s %s" $chain $position $kind $name $clock]
    if {$kind ne "input"} {
      incr position
    }
  }
  set wire [expr {$wire + [plb_eco_scan::distance $previous [plb_eco_scan::center [plb_scan::find_inst $block u_core.u_scan_out_$chain]]]}]
  set flops [flop_count $elements]
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  set flop_names [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
  lappend rows [format "%-5d %-6d %-7d %-8.0f %-22s %-22s %s | %s" $chain $flops $lockups [expr {$wire / $units}] \
    u_pad_rx_data_$chain/p2c u_core.u_scan_out_$chain/A [lindex $flop_names 0] [lindex $flop_names end]]
  incr flop_total $flops
  incr lockup_total $lockups
  incr input_total [llength [lsearch -all -index 0 $elements input]]
  set wire_total [expr {$wire_total + $wire / $units}]
}
set stream [open $report_file w]
puts $stream "# Scan chains of [$block getName]"
puts $stream "chains $chain_count"
puts $stream "flops $flop_total"
puts $stream "lockups $lockup_total"
if {$input_total > 0} {
  puts $stream "input_latches $input_total"
}
puts $stream [format "wire_um %.0f" $wire_total]
puts $stream ""
puts $stream [format "%-5s %-6s %-7s %-8s %-22s %-22s %s | %s" chain length lockups wire_um scan_in scan_out first last]
puts $stream [join $rows "\n"]
puts $stream ""
puts $stream "# chain position kind name clock"
puts $stream [join $lines "\n"]
close $stream

set lengths [lsort -integer [lmap {chain elements} $chains {flop_count $elements}]]
puts [format "eco_scan: %d new flops stitched, %d moved to other chains, %d gone (%s), chains of %d to %d flops, %.0f um more scan wire; report in %s" \
  [llength $new_flops] [llength $moved_flops] [llength $gone] [join $gone {, }] [lindex $lengths 0] [lindex $lengths end] $added_wire $report_file]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  utl::error FLW 964 "ECO scan: chains differ by more than one flop."
}
