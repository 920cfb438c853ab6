# Scan chain stitching by placement

source [file join [file dirname [info script]] scan_common.tcl]

namespace eval plb_scan {
  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc path_length {points} {
    set total 0.0
    for {set k 1} {$k < [llength $points]} {incr k} {
      set total [expr {$total + [distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]}]
    }
    return $total
  }

  # Order the flops of a band from its west end to its south end in radial strips
  proc serpentine {items width} {
    set keyed {}
    foreach item $items {
      lassign $item name x y radius angle
      set strip [expr {int((acos(-1) / 2.0 - $angle) * [dict get $width radius] / [dict get $width strip])}]
      set along [expr {$strip % 2 ? -$radius : $radius}]
      lappend keyed [list $strip $along $item]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
    return $order
  }

  # Reverse stretches of a path where that shortens it; the first and last points stay
  proc untangle {names places window} {
    set count [llength $places]
    for {set pass 0} {$pass < 20} {incr pass} {
      set improved 0
      for {set i 0} {$i < $count - 3} {incr i} {
        lassign [lindex $places $i] ax ay
        lassign [lindex $places [expr {$i + 1}]] bx by
        set last [expr {min($count - 2, $i + $window)}]
        for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
          lassign [lindex $places $j] cx cy
          lassign [lindex $places [expr {$j + 1}]] dx dy
          set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) \
            - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
          if {$gain > 0} {
            set places [lreplace $places [expr {$i + 1}] $j {*}[lreverse [lrange $places [expr {$i + 1}] $j]]]
            set names [lreplace $names [expr {$i + 1}] $j {*}[lreverse [lrange $names [expr {$i + 1}] $j]]]
            lassign [lindex $places [expr {$i + 1}]] bx by
            set improved 1
          }
        }
      }
      if {!$improved} {
        break
      }
    }
    return $names
  }

  # True of a register that a pad drives, or that drives a pad through a few gates
  proc port_register {inst} {
    set source [lindex [buffered_from [pin_net $inst D]] 0]
    if {$source ne "NULL"} {
      set driver [$source getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
    set nets [list [list [pin_net $inst Q] 0]]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      if {$net eq "NULL" || [dict exists $seen [$net getId]] || [llength [$net getITerms]] > 16} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match sg13g2_IOPad* [$master getName]]} {
          return 1
        }
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        set step [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] ? 0 : 1}]
        if {$depth + $step > 3} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$depth + $step}]]
          }
        }
      }
    }
    return 0
  }

  proc permutations {items} {
    if {[llength $items] <= 1} {
      return [list $items]
    }
    set result {}
    foreach item $items {
      set rest [lsearch -all -inline -not -exact $items $item]
      foreach tail [permutations $rest] {
        lappend result [concat [list $item] $tail]
      }
    }
    return $result
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set top_module [$block getTopModule]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set input_master [$db findMaster sg13g2_dlhq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
set buffer_distance [expr {[info exists ::env(SCAN_BUFFER_DISTANCE)] ? $::env(SCAN_BUFFER_DISTANCE) : 100.0}]

# Find the scan ports: enable, scan-in pads and hookup buffers
set scan_en_net [plb_scan::pin_net [plb_scan::find_inst $block u_pad_scan_en] p2c]
set scan_in {}
set scan_out {}
for {set i 0} {$i < $chains} {incr i} {
  set pad [plb_scan::find_inst $block u_pad_rx_data_$i]
  set hookup [plb_scan::find_inst $block u_core.u_scan_out_$i]
  if {$pad eq "NULL" || $hookup eq "NULL"} {
    utl::error FLW 911 "Scan stitching: u_pad_rx_data_$i or u_core.u_scan_out_$i not found."
  }
  lappend scan_in $pad
  lappend scan_out $hookup
}

# Collect the scan flops with their place and clock tree
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[plb_scan::buffered_from [plb_scan::pin_net $inst SCE]] ne [list $scan_en_net 0]} {
    continue
  }
  if {[plb_scan::buffered_from [plb_scan::pin_net $inst SCD]] ne [list [plb_scan::pin_net $inst Q] 0]} {
    utl::error FLW 912 "Scan stitching: [plb_scan::plain_name [$inst getName]] is already stitched."
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set clock [plb_scan::clock_root [plb_scan::pin_net $inst CLK]]
  set domain [lindex $clock 0][expr {[lindex $clock 1] ? "~" : ""}]
  dict set flops [$inst getName] [dict create inst $inst place [plb_scan::center $inst] domain $domain \
    falling [lindex $clock 1] stage1 [string match *stage1_q* [plb_scan::plain_name [$inst getName]]]]
}
set flop_count [dict size $flops]
if {$flop_count < $chains} {
  utl::error FLW 913 "Scan stitching: only $flop_count scan flops found."
}
if {$unplaced > 0} {
  utl::error FLW 914 "Scan stitching: $unplaced scan flops are not placed; run it after global placement."
}
set domains {}
dict for {name flop} $flops {
  dict incr domains [dict get $flop domain]
}
puts "Scan stitching: $flop_count flops in [dict size $domains] clock domains:"
dict for {domain count} $domains {
  puts [format "  %-50s %6d" $domain $count]
}

# Reserve a tail flop beside each hookup buffer
# A chain's last flop also drives the hookup buffer, so a far one loads its
# functional net with a long scan wire. Each chain therefore ends on a flop of
# the main clock tree next to its hookup buffer, never on a synchronizer's
# first stage, a register that a pad drives or reads, or a spare flop. The
# equivalence check left a spare flop at a chain's end undecided (run f27).
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domains] 0]
set pairs {}
for {set i 0} {$i < $chains} {incr i} {
  set hookup_place [plb_scan::center [lindex $scan_out $i]]
  set nearest {}
  dict for {name flop} $flops {
    if {[dict get $flop domain] eq $main_domain && ![dict get $flop stage1] && ![string match spare_* $name]} {
      lappend nearest [list [plb_scan::distance $hookup_place [dict get $flop place]] $name]
    }
  }
  set eligible 0
  foreach candidate [lsort -real -index 0 $nearest] {
    if {[plb_scan::port_register [dict get $flops [lindex $candidate 1] inst]]} {
      continue
    }
    lappend pairs [list {*}$candidate $i]
    if {[incr eligible] == 2 * $chains} {
      break
    }
  }
}
set tails {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length name i
  if {![dict exists $tails $i] && ![dict exists $taken $name]} {
    dict set tails $i $name
    dict set taken $name $i
  }
}
if {[dict size $tails] < $chains} {
  utl::error FLW 917 "Scan stitching: only [dict size $tails] tail flops found beside the hookup buffers."
}
set tail_places {}
for {set i 0} {$i < $chains} {incr i} {
  lappend tail_places [dict get $flops [dict get $tails $i] place]
}
set tail_x [expr {[tcl::mathop::+ {*}[lmap place $tail_places {lindex $place 0}]] / $chains}]
set tail_y [expr {[tcl::mathop::+ {*}[lmap place $tail_places {lindex $place 1}]] / $chains}]

# Measure each flop from the core's south-west corner
set core [$block getCoreArea]
set origin [list [$core xMin] [$core yMin]]
set units [$block getDbUnitsPerMicron]
set items {}
dict for {name flop} $flops {
  if {[dict exists $taken $name]} {
    continue
  }
  lassign [dict get $flop place] x y
  set dx [expr {$x - [lindex $origin 0]}]
  set dy [expr {$y - [lindex $origin 1]}]
  lappend items [list $name $x $y [expr {hypot($dx, $dy)}] [expr {atan2(max($dy, 0.0), max($dx, 0.0))}]]
}
set items [lsort -real -index 3 $items]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $flop_count)}]

# Split the other flops into bands around the corner, balanced within one flop
set banded [llength $items]
set bands {}
set start 0
for {set b 0} {$b < $chains} {incr b} {
  set size [expr {$banded / $chains + ($b < $banded % $chains ? 1 : 0)}]
  lappend bands [lrange $items $start [expr {$start + $size - 1}]]
  incr start $size
}

# Order each band in strips across it, trying a few strip widths
set orders {}
foreach band $bands {
  set inner [lindex $band 0 3]
  set outer [lindex $band end 3]
  set radius [expr {max(($inner + $outer) / 2.0, $pitch)}]
  set best {}
  foreach factor {1.0 1.5 2.0 3.0 4.0} {
    set order [plb_scan::serpentine $band [dict create radius $radius strip [expr {$factor * $pitch}]]]
    set points {}
    foreach item $order {
      lappend points [lrange $item 1 2]
    }
    set length [plb_scan::path_length $points]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $order]
    }
  }
  set order {}
  foreach item [lindex $best 1] {
    lappend order [lindex $item 0]
  }

  # Group the flops by clock tree, falling-edge trees first and the tails' tree last, so that each tree change costs one lockup
  set groups [dict create]
  foreach name $order {
    dict lappend groups [dict get $flops $name domain] $name
  }
  if {[dict size $groups] > 1} {
    set west [list [lindex $origin 0] [expr {[lindex $origin 1] + $radius}]]
    set south [list $tail_x $tail_y]
    set best {}
    foreach arrangement [plb_scan::permutations [dict keys $groups]] {
      if {[dict exists $groups $main_domain] && [lindex $arrangement end] ne $main_domain} {
        continue
      }
      set candidate {}
      set falling_seen 0
      set rising_seen 0
      set valid 1
      foreach domain $arrangement {
        set falling [string match *~ $domain]
        if {$falling && $rising_seen} {
          set valid 0
        }
        set rising_seen [expr {$rising_seen || !$falling}]
        set candidate [concat $candidate [dict get $groups $domain]]
      }
      if {!$valid} {
        continue
      }
      set points [list $west]
      foreach name $candidate {
        lappend points [dict get $flops $name place]
      }
      lappend points $south
      set length [plb_scan::path_length $points]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $candidate]
      }
    }
    set order [lindex $best 1]
  }

  lappend orders $order
}

# Give each band to the scan-in pad and tail flop that lie nearest its ends
set cost {}
for {set i 0} {$i < $chains} {incr i} {
  set row {}
  set in_place [plb_scan::center [lindex $scan_in $i]]
  set out_place [lindex $tail_places $i]
  foreach order $orders {
    lappend row [expr {[plb_scan::distance $in_place [dict get $flops [lindex $order 0] place]] \
      + [plb_scan::distance [dict get $flops [lindex $order end] place] $out_place]}]
  }
  lappend cost $row
}
set indexes {}
for {set b 0} {$b < $chains} {incr b} {
  lappend indexes $b
}
set best {}
foreach assignment [plb_scan::permutations $indexes] {
  set total 0.0
  for {set i 0} {$i < $chains} {incr i} {
    set total [expr {$total + [lindex $cost $i [lindex $assignment $i]]}]
  }
  if {$best eq "" || $total < [lindex $best 0]} {
    set best [list $total $assignment]
  }
}
set assignment [lindex $best 1]

# Shorten each chain within its clock trees, from its own pad to its own tail flop
set chain_orders {}
for {set i 0} {$i < $chains} {incr i} {
  set order [lindex $orders [lindex $assignment $i]]
  set runs {}
  foreach name $order {
    set domain [dict get $flops $name domain]
    if {[llength $runs] == 0 || [lindex $runs end 0] ne $domain} {
      lappend runs [list $domain {}]
    }
    lset runs end 1 [concat [lindex $runs end 1] [list $name]]
  }
  set order {}
  set start [plb_scan::center [lindex $scan_in $i]]
  for {set r 0} {$r < [llength $runs]} {incr r} {
    set names [lindex $runs $r 1]
    set next [lindex $runs [expr {$r + 1}] 1 0]
    set end [expr {$next eq "" ? [lindex $tail_places $i] : [dict get $flops $next place]}]
    set places [list $start]
    foreach name $names {
      lappend places [dict get $flops $name place]
    }
    lappend places $end
    set names [lrange [plb_scan::untangle [concat [list {}] $names [list {}]] $places 64] 1 end-1]
    set order [concat $order $names]
    set start [dict get $flops [lindex $names end] place]
  }
  lappend order [dict get $tails $i]

  # Start each chain on the tails' tree, at its flop nearest the pad
  # The receive tree runs on rx_clk in operation, and an input latch on it
  # would close half a cycle after the receive bus's input delay. A latch on
  # the core tree is bounded as an asynchronous input instead.
  if {[dict get $flops [lindex $order 0] domain] ne $main_domain} {
    set pad_place [plb_scan::center [lindex $scan_in $i]]
    set nearest {}
    foreach name [lrange $order 0 end-1] {
      if {[dict get $flops $name domain] eq $main_domain && ![dict get $flops $name stage1]} {
        lappend nearest [list [plb_scan::distance $pad_place [dict get $flops $name place]] $name]
      }
    }
    if {[llength $nearest] == 0} {
      utl::error FLW 918 "Scan stitching: chain $i has no flop of the tree $main_domain to start on."
    }
    set head [lindex [lsort -real -index 0 $nearest] 0 1]
    set order [concat [list $head] [lsearch -all -inline -not -exact $order $head]]
  }

  # Keep synchronizer first stages away from the chain's end and from lockups
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    set name [lindex $order $k]
    set last [expr {$k == [llength $order] - 1}]
    set change [expr {!$last && [dict get $flops $name domain] ne [dict get $flops [lindex $order [expr {$k + 1}]] domain]}]
    if {![dict get $flops $name stage1] || !($last || $change)} {
      continue
    }
    set swap -1
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $order $j]
      if {[dict get $flops $other domain] ne [dict get $flops $name domain]} {
        break
      }
      if {![dict get $flops $other stage1]} {
        set swap $j
        break
      }
    }
    if {$swap < 0} {
      utl::error FLW 915 "Scan stitching: no flop of its tree can follow [plb_scan::plain_name $name]."
    }
    lset order $k [lindex $order $swap]
    lset order $swap $name
  }
  lappend chain_orders $order
}

# Stitch each chain from its pad to its hookup buffer
set report {}
set lockup_total 0
set buffer_total 0
set wire_total 0.0
for {set i 0} {$i < $chains} {incr i} {
  set order [lindex $chain_orders $i]
  set previous_net [plb_scan::pin_net [lindex $scan_in $i] p2c]
  set previous_place [plb_scan::center [lindex $scan_in $i]]
  set previous {}
  set lockups 0
  set buffers 0
  set wire 0.0
  set lines {}
  set position 0
  foreach name $order {
    set flop [dict get $flops $name]
    set inst [dict get $flop inst]
    set domain [dict get $flop domain]

    # Hold the launching flop's data for half a cycle where the clock tree changes
    if {$previous ne "" && [dict get $flops $previous domain] ne $domain} {
      set launch [dict get $flops $previous inst]
      if {![dict get $flops $previous falling] && [dict get $flop falling]} {
        utl::error FLW 916 "Scan stitching: chain $i passes from a rising to a falling edge at [plb_scan::plain_name $name]."
      }
      if {[dict get $flops $previous falling] == [dict get $flop falling]} {
        set lockup_name "scan_lockup_${i}_$lockups"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name 0 $top_module]
        set tie [odb::dbInst_create $block $tie_master "${lockup_name}_tie" 0 $top_module]
        set tie_net [odb::dbNet_create $block "${lockup_name}_reset"]
        set lockup_net [odb::dbNet_create $block "${lockup_name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm GATE_N] connect [plb_scan::pin_net $launch CLK]
        [$lockup findITerm Q] connect $lockup_net
        lassign [$launch getLocation] x y
        foreach cell [list $lockup $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        $lockup setDoNotTouch 1
        set previous_net $lockup_net
        incr lockups
        lappend lines [format "%d %d lockup %s %s" $i $position $lockup_name [dict get $flops $previous domain]]
      }
    }

    # Buffer a long scan wire beside its driver, so that the pad or flop's own net only sees the buffer
    set hop [expr {[plb_scan::distance $previous_place [dict get $flop place]] / $units}]
    if {$hop > $buffer_distance && $previous_net ne "NULL" && ![string match scan_lockup_* [$previous_net getName]]} {
      set buffer_name "scan_buffer_${i}_$buffers"
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name 0 $top_module]
      set buffer_net [odb::dbNet_create $block "${buffer_name}_x"]
      [$buffer findITerm A] connect $previous_net
      [$buffer findITerm X] connect $buffer_net
      lassign $previous_place x y
      $buffer setLocation [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]))}] \
        [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]))}]
      $buffer setPlacementStatus PLACED
      set previous_net $buffer_net
      incr buffers
    }

    # Take the scan input through a latch on the first flop's clock net
    # The latch opens at the rising edge that the tester's bit follows and
    # holds the bit from the falling edge on, so shift hold at the scan input
    # needs no delay cells. It has no reset, because every shift cycle loads it.
    if {$previous eq ""} {
      set latch_name "scan_lockup_in_$i"
      set latch [odb::dbInst_create $block $input_master $latch_name 0 $top_module]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE] connect [plb_scan::pin_net $inst CLK]
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      set previous_net $latch_net
      lappend lines [format "%d %d input %s %s" $i $position $latch_name $domain]
    }

    set scan_data [$inst findITerm SCD]
    set old_net [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous_net
    plb_scan::drop_unloaded $old_net
    set previous_net [plb_scan::pin_net $inst Q]
    set wire [expr {$wire + [plb_scan::distance $previous_place [dict get $flop place]]}]
    set previous_place [dict get $flop place]
    set previous $name
    lappend lines [format "%d %d flop %s %s" $i $position [plb_scan::plain_name $name] $domain]
    incr position
  }

  # Hand the last flop to the hookup buffer, and drop the tie that held its input low
  set hookup [lindex $scan_out $i]
  $hookup setDoNotTouch 0
  set hookup_input [$hookup findITerm A]
  set old_net [$hookup_input getNet]
  $hookup_input disconnect
  $hookup_input connect $previous_net
  $hookup setDoNotTouch 1
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  set gap [plb_scan::distance $previous_place [plb_scan::center $hookup]]
  set wire [expr {$wire + $gap}]

  set length [llength $order]
  set first [plb_scan::plain_name [lindex $order 0]]
  set last [plb_scan::plain_name [lindex $order end]]
  lappend report [list $i $length $lockups $first $last [expr {$wire / $units}] $lines [expr {$gap / $units}]]
  incr lockup_total $lockups
  incr buffer_total $buffers
  set wire_total [expr {$wire_total + $wire / $units}]
}

# Write the chain report
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/scan_chains.txt
} else {
  set report_file scan_chains.txt
}
set stream [open $report_file w]
puts $stream "# Scan chains of [$block getName]"
puts $stream "chains $chains"
puts $stream "flops $flop_count"
puts $stream "lockups $lockup_total"
puts $stream "input_latches $chains"
puts $stream [format "wire_um %.0f" $wire_total]
puts $stream ""
puts $stream [format "%-5s %-6s %-7s %-8s %-22s %-22s %s | %s" chain length lockups wire_um scan_in scan_out first last]
foreach row $report {
  lassign $row i length lockups first last wire
  puts $stream [format "%-5d %-6d %-7d %-8.0f %-22s %-22s %s | %s" $i $length $lockups $wire \
    u_pad_rx_data_$i/p2c u_core.u_scan_out_$i/A $first $last]
}
puts $stream ""
puts $stream "# chain position kind name clock"
foreach row $report {
  foreach line [lindex $row 6] {
    puts $stream $line
  }
}
close $stream

set lengths [lsort -integer [lmap row $report {lindex $row 1}]]
puts "Scan stitching: $chains chains of [lindex $lengths 0] to [lindex $lengths end] flops, $chains input latches, $lockup_total lockups, $buffer_total buffers, [format %.0f $wire_total] um of scan wire; report in $report_file"
foreach row $report {
  lassign $row i length lockups first last wire lines gap
  puts [format "  chain %d: %5d flops, %d lockups, %6.0f um, %s .. %s, %.0f um from its hookup" \
    $i $length $lockups $wire $first $last $gap]
}
