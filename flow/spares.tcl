# Spare cell groups

source [file join [file dirname [info script]] scan_common.tcl]

namespace eval plb_spares {
  # Keep every name of this script in its own namespace
  variable added
  variable best
  variable bin
  variable bins
  variable blocked
  variable block
  variable box
  variable cell
  variable cells_of
  variable clock_net
  variable core
  variable corner
  variable count
  variable counts
  variable cover
  variable cx
  variable cy
  variable db
  variable dense
  variable dx
  variable dy
  variable fill
  variable function
  variable group_rows
  variable group_width
  variable high_pins
  variable high_ties
  variable i
  variable index
  variable inst
  variable item
  variable j
  variable k
  variable kind
  variable lattice
  variable layout
  variable logic
  variable low_pins
  variable low_ties
  variable made
  variable master
  variable master_name
  variable mean
  variable member
  variable members
  variable mix
  variable name
  variable off_rows
  variable offsets
  variable origin_x
  variable origin_y
  variable r
  variable reach_x
  variable reach_y
  variable reached
  variable reference_gate
  variable row
  variable row_height
  variable row_y
  variable row_ys
  variable rows_at
  variable scan_en_net
  variable search_um
  variable site_width
  variable step_x
  variable sum
  variable sums
  variable sx
  variable sy
  variable taken
  variable tie_fanout
  variable tied_high
  variable tied_low
  variable total_width
  variable uncovered
  variable units
  variable x
  variable y

  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Group contents and reach
  # SPARE_MIX gives each function's count in a group, SPARE_COVER_UM the
  # Manhattan distance from a group's center within which every logic cell must
  # lie, and SPARE_DENSE the share of the mean logic per group above which a
  # group gets a neighbour.
  set cells_of {
    inv sg13g2_inv_1 buf sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
    flop sg13g2_sdfrbp_1 gate sg13g2_slgcp_1
  }
  set mix {}
  foreach item $::env(SPARE_MIX) {
    lassign [split $item =] function count
    if {![dict exists $cells_of $function] || ![string is integer -strict $count]} {
      utl::error FLW 960 "Spares: cannot read '$item' of SPARE_MIX."
    }
    dict set mix $function $count
  }
  if {[dict get $mix gate] != 1} {
    utl::error FLW 961 "Spares: a group holds exactly one clock gate, which clocks its flops."
  }
  set cover [expr {$::env(SPARE_COVER_UM) * $units}]
  set dense $::env(SPARE_DENSE)
  set tie_fanout 8

  # Inputs tied low or high
  set tied_low {
    sg13g2_inv_1 {A} sg13g2_buf_1 {A} sg13g2_nand2_1 {A B} sg13g2_nor2_1 {A B}
    sg13g2_and2_1 {A B} sg13g2_or2_1 {A B} sg13g2_xor2_1 {A B} sg13g2_xnor2_1 {A B}
    sg13g2_mux2_1 {A0 A1 S} sg13g2_a21oi_1 {A1 A2 B1} sg13g2_o21ai_1 {A1 A2 B1}
    sg13g2_sdfrbp_1 {D} sg13g2_slgcp_1 {GATE}
  }
  set tied_high {sg13g2_sdfrbp_1 {RESET_B}}

  # Find the scan enable and the core clock
  set scan_en_net [::plb_scan::pin_net [::plb_scan::find_inst $block u_pad_scan_en] p2c]
  set reference_gate [::plb_scan::find_inst $block u_core.u_regs.u_global_gate.u_gate]
  if {$scan_en_net eq "NULL" || $reference_gate eq "NULL"} {
    utl::error FLW 962 "Spares: the scan enable or the core clock was not found."
  }
  set clock_net [::plb_scan::pin_net $reference_gate CLK]

  # List a group's cells, widest first
  set members {}
  set total_width 0
  foreach {function master_name} $cells_of {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < [dict get $mix $function]} {incr i} {
      lappend members [list $function$i $master [$master getWidth]]
      incr total_width [$master getWidth]
    }
  }
  set low_pins 0
  set high_pins 0
  foreach member $members {
    set name [[lindex $member 1] getName]
    incr low_pins [llength [dict get $tied_low $name]]
    if {[dict exists $tied_high $name]} {
      incr high_pins [llength [dict get $tied_high $name]]
    }
  }
  set low_ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
  set high_ties [expr {($high_pins + $tie_fanout - 1) / $tie_fanout}]
  foreach {kind count} [list tielo $low_ties tiehi $high_ties] {
    set master [$db findMaster sg13g2_$kind]
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list $kind$i $master [$master getWidth]]
      incr total_width [$master getWidth]
    }
  }
  set members [lsort -integer -decreasing -index 2 $members]

  # Pack the group into three rows
  set group_rows 3
  set fill [lrepeat $group_rows 0]
  set layout {}
  foreach member $members {
    set row 0
    for {set r 1} {$r < $group_rows} {incr r} {
      if {[lindex $fill $r] < [lindex $fill $row]} {
        set row $r
      }
    }
    lappend layout [list {*}$member $row [lindex $fill $row]]
    lset fill $row [expr {[lindex $fill $row] + [lindex $member 2]}]
  }
  set group_width [tcl::mathfunc::max {*}$fill]

  # Index the rows by height
  set row_height 0
  set rows_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows_at]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]

  # Row intervals that hold a span, or nothing
  proc row_span {rows_at y x0 x1} {
    if {![dict exists $rows_at $y]} {
      return {}
    }
    foreach interval [dict get $rows_at $y] {
      lassign $interval lo hi orient
      if {$lo <= $x0 && $x1 <= $hi} {
        return $orient
      }
    }
    return {}
  }

  # A group's lower left corner may stand where all its rows hold it and no
  # other group is near
  set taken {}
  proc legal {x y} {
    variable rows_at
    variable row_height
    variable group_rows
    variable group_width
    variable taken
    for {set r 0} {$r < $group_rows} {incr r} {
      if {[row_span $rows_at [expr {$y + $r * $row_height}] $x [expr {$x + $group_width}]] eq ""} {
        return 0
      }
    }
    foreach other $taken {
      lassign $other ox oy
      if {abs($ox - $x) < 2 * $group_width && abs($oy - $y) < 2 * $group_rows * $row_height} {
        return 0
      }
    }
    variable blocked
    set top [expr {$y + ($group_rows + 1) * $row_height}]
    set bottom [expr {$y - $row_height}]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $x + $group_width && $bottom < $by1 && $by0 < $top} {
        return 0
      }
    }
    return 1
  }

  # Keep groups a row away from placement blockages
  # The rail along the notch's edge has no strap before routing, so a group in
  # the row below it left its supplies cut off at placement (CI, check-placed).
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Offsets searched outward from a wanted place, nearest first
  set search_um 400.0
  set step_x [expr {10 * $site_width}]
  set reach_x [expr {int($search_um * $units / $step_x)}]
  set reach_y [expr {int($search_um * $units / $row_height)}]
  set offsets {}
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set dx [expr {$i * $step_x}]
      set dy [expr {$j * $row_height}]
      if {abs($dx) + abs($dy) <= $search_um * $units} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  # Nearest legal corner for a group centered near a point
  proc nearest_legal {cx cy} {
    variable offsets
    variable row_ys
    variable group_width
    variable group_rows
    variable row_height
    variable site_width
    variable core
    set x0 [expr {$cx - $group_width / 2}]
    set y0 [expr {$cy - $group_rows * $row_height / 2}]
    set base_y [lindex $row_ys 0]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {$base_y + (($y0 - $base_y) / $row_height) * $row_height}]
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x [expr {$x0 + $dx}]
      set y [expr {$y0 + $dy}]
      if {[legal $x $y]} {
        return [list $x $y]
      }
    }
    return {}
  }

  proc group_center {corner} {
    variable group_width
    variable group_rows
    variable row_height
    lassign $corner x y
    return [list [expr {$x + $group_width / 2}] [expr {$y + $group_rows * $row_height / 2}]]
  }

  # Collect the logic cells where global placement put them
  # Cells that global placement left over a macro or its halo are moved out by
  # detailed placement, and the floorplan check measures the reach again there.
  set logic {}
  set off_rows 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {[regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {[lindex $row_ys 0] + (($y - [lindex $row_ys 0]) / $row_height) * $row_height}]
    if {[row_span $rows_at $row_y $x $x] eq ""} {
      incr off_rows
      continue
    }
    lappend logic [list $x $y]
  }
  puts "spares: [llength $logic] logic cells on rows and $off_rows off them, group of [llength $members] cells in\
    [format %.2f [expr {double($group_width) / $units}]] um by $group_rows rows"

  # Assign each cell to its nearest group; returns the counts and the uncovered cells
  proc assign {} {
    variable logic
    variable taken
    variable cover
    set counts [lrepeat [llength $taken] 0]
    set sums [lrepeat [llength $taken] {0 0}]
    set uncovered {}
    set centers [lmap corner $taken {group_center $corner}]
    foreach cell $logic {
      lassign $cell x y
      set best -1
      set best_distance 0
      set k 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      if {$best < 0 || $best_distance > $cover} {
        lappend uncovered $cell
      }
      if {$best >= 0} {
        lset counts $best [expr {[lindex $counts $best] + 1}]
        lassign [lindex $sums $best] sx sy
        lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}]]
      }
    }
    return [list $counts $sums $uncovered]
  }

  # Bin the logic cells, to find empty stretches quickly
  set bin [expr {40 * $units}]
  set bins {}
  foreach cell $logic {
    lassign $cell x y
    dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
  }

  proc has_logic {x y} {
    variable bins
    variable bin
    variable cover
    dict for {key count} $bins {
      lassign $key bx by
      if {abs(($bx + 0.5) * $bin - $x) + abs(($by + 0.5) * $bin - $y) <= $cover + $bin} {
        return 1
      }
    }
    return 0
  }

  # Place groups for one origin of the lattice
  # Manhattan balls of radius R tile the plane from centers R apart vertically
  # and 2R apart horizontally, every other line shifted by R. A lattice point
  # over a macro moves to the nearest legal place, and every cell that is left
  # out of reach then gets a group at the middle of its unreached neighbours.
  proc plan {origin_x origin_y} {
    variable taken
    variable core
    variable cover
    variable logic
    set taken {}
    set lattice 0
    set line 0
    for {set y [expr {[$core yMin] + $origin_y}]} {$y < [$core yMax] + $cover / 2} {set y [expr {$y + $cover}]} {
      set shift [expr {$line % 2 ? $cover : 0}]
      for {set x [expr {[$core xMin] + $origin_x + $shift - 2 * $cover}]} {$x < [$core xMax] + $cover} {set x [expr {$x + 2 * $cover}]} {
        set px [expr {max(min($x, [$core xMax]), [$core xMin])}]
        set py [expr {max(min($y, [$core yMax]), [$core yMin])}]
        if {![has_logic $px $py]} {
          continue
        }
        set corner [nearest_legal $px $py]
        if {$corner ne ""} {
          lappend taken $corner
          incr lattice
        }
      }
      incr line
    }

    lassign [assign] counts sums uncovered
    set reached 0
    while {[llength $uncovered] > 0} {
      lassign [lindex $uncovered 0] x y
      set sx 0
      set sy 0
      set near 0
      foreach cell $uncovered {
        lassign $cell cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $cover} {
          incr sx $cx
          incr sy $cy
          incr near
        }
      }
      set corner [nearest_legal [expr {$sx / $near}] [expr {$sy / $near}]]
      if {$corner ne ""} {
        lassign [group_center $corner] gx gy
        if {abs($x - $gx) + abs($y - $gy) > $cover} {
          set corner {}
        }
      }
      if {$corner eq ""} {
        set corner [nearest_legal $x $y]
      }
      if {$corner eq ""} {
        utl::error FLW 963 "Spares: no place for a group near [expr {$x / 1000.0}] [expr {$y / 1000.0}]."
      }
      lassign [group_center $corner] gx gy
      if {abs($x - $gx) + abs($y - $gy) > $cover} {
        utl::error FLW 964 "Spares: the nearest place for a group misses the cell at [expr {$x / 1000.0}] [expr {$y / 1000.0}]."
      }
      lappend taken $corner
      incr reached
      set uncovered [lmap cell $uncovered {
        lassign $cell cx cy
        if {abs($cx - $gx) + abs($cy - $gy) <= $cover} continue
        set cell
      }]
    }
    return [list $lattice $reached]
  }

  # Take the groups' corners from a file where one is given
  # A new implementation can keep an earlier layout's groups where they stood,
  # so that their places and names carry over. Each line gives a group's
  # number and its lower left corner in database units.
  set places [expr {[info exists ::env(SPARE_PLACES)] ? $::env(SPARE_PLACES) : ""}]
  if {$places ne ""} {
    set input [open $places]
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      lassign $line index x y
      if {![legal $x $y]} {
        utl::error FLW 965 "Spares: group $index of [file tail $places] has no legal place at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um."
      }
      lappend taken [list $x $y]
    }
    close $input
    puts "spares: [llength $taken] groups from [file tail $places]"
  } else {
    # Try eight origins and keep the one with fewest groups
    set best {}
    foreach origin_x [list 0 [expr {$cover / 2}] $cover [expr {3 * $cover / 2}]] {
      foreach origin_y [list 0 [expr {$cover / 2}]] {
        lassign [plan $origin_x $origin_y] lattice reached
        puts "spares: origin [expr {$origin_x / $units}] [expr {$origin_y / $units}] um gives [llength $taken] groups ($lattice on the lattice, $reached for reach)"
        if {$best eq "" || [llength $taken] < [lindex $best 0]} {
          set best [list [llength $taken] $origin_x $origin_y]
        }
      }
    }
    lassign [plan [lindex $best 1] [lindex $best 2]] lattice reached
    lassign [assign] counts sums uncovered

    # Add a group beside each group that serves far more logic than the mean
    set mean [expr {double([llength $logic]) / [llength $taken]}]
    set added 0
    set k 0
    foreach count $counts sum $sums {
      if {$count > $dense * $mean} {
        lassign $sum sx sy
        lassign [group_center [lindex $taken $k]] gx gy
        set cx [expr {2 * $sx / $count - $gx}]
        set cy [expr {2 * $sy / $count - $gy}]
        set corner [nearest_legal $cx $cy]
        if {$corner ne ""} {
          lappend taken $corner
          incr added
        }
      }
      incr k
    }
    puts "spares: [llength $taken] groups: $lattice on the lattice, $reached for reach, $added for density"
  }

  # Make one group
  proc make_group {index corner} {
    variable block
    variable layout
    variable tied_low
    variable tied_high
    variable tie_fanout
    variable scan_en_net
    variable clock_net
    variable rows_at
    variable row_height
    lassign $corner x0 y0
    set prefix [format spare_g%02d $index]
    set made {}
    foreach item $layout {
      lassign $item name master width row offset
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      set y [expr {$y0 + $row * $row_height}]
      $inst setOrient [row_span $rows_at $y $x0 [expr {$x0 + $width}]]
      $inst setLocation [expr {$x0 + $offset}] $y
      $inst setPlacementStatus FIRM
      dict set made $name $inst
    }

    # Tie the inputs in groups of at most eight pins
    foreach {kind pins_of pin} [list lo $tied_low L_LO hi $tied_high L_HI] {
      set pins {}
      dict for {name inst} $made {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $pins_of $master_name]} {
          foreach p [dict get $pins_of $master_name] {
            lappend pins [$inst findITerm $p]
          }
        }
      }
      set tie 0
      for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
        set net [odb::dbNet_create $block ${prefix}_$kind$tie]
        [[dict get $made tie$kind$tie] findITerm $pin] connect $net
        foreach iterm [lrange $pins $start [expr {$start + $tie_fanout - 1}]] {
          $iterm connect $net
        }
        incr tie
      }
    }

    # Clock the flops through the group's gate, shut but for scan
    set gate [dict get $made gate0]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_en_net
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    [$gate findITerm GCLK] connect $gated
    dict for {name inst} $made {
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
        continue
      }
      [$inst findITerm CLK] connect $gated
      [$inst findITerm SCE] connect $scan_en_net
      set q [odb::dbNet_create $block ${prefix}_${name}_q]
      [$inst findITerm Q] connect $q
      [$inst findITerm SCD] connect $q
    }

    # Keep repair off the group's logic
    # The flops and the gate stay free, so that scan stitching, the clock tree
    # and hold repair can wire them as they wire every other flop.
    dict for {name inst} $made {
      if {![regexp {^(flop|gate)} $name]} {
        $inst setDoNotTouch 1
      }
    }
    return [dict size $made]
  }

  set index 0
  set made 0
  foreach corner [lsort -integer -index 1 [lsort -integer -index 0 $taken]] {
    incr made [make_group $index $corner]
    incr index
  }
  global_connect
  puts "spares: $made cells in $index groups, [expr {$index * [tcl::mathop::+ {*}[dict values $mix]]}] spares and the rest tie cells"
  foreach {function count} $mix {
    puts [format "spares:   %-6s %4d" $function [expr {$count * $index}]]
  }
}
