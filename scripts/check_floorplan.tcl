# Floorplan check of the placed chip

# Targets of the specification's floorplan
set target_utilization 52.0
set utilization_tolerance 5.0
set target_halo 40.0
set target_notch 0.25
set target_clearance 300.0
set die_margin 337.5
set die_margin_slack 4.0
set top_layer TopMetal2
set bottom_layer Metal2

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Read the layout
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file $::env(RESULTS_DIR)/3_place.odb
}
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set notch [list [expr {$core_x1 - $target_notch * $core_width}] \
  [expr {$core_y1 - $target_notch * $core_height}] $core_x1 $core_y1]
lassign $notch notch_x notch_y

# Break the layout on request, to see the check fail
# FLOORPLAN_FAULT=notch moves a cell into the notch, =halo moves one into a
# macro's halo, =orient turns a macro to MY.
set fault [expr {[info exists ::env(FLOORPLAN_FAULT)] ? $::env(FLOORPLAN_FAULT) : ""}]
if {$fault ne ""} {
  puts "check_floorplan: deliberate fault '$fault' put into the layout"
  set cell ""
  set macro ""
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$cell eq "" && [string match CORE* $type]} {
      set cell $inst
    }
    if {$macro eq "" && $type eq "BLOCK"} {
      set macro $inst
    }
  }
  switch $fault {
    notch {
      $cell setLocation [ord::microns_to_dbu [expr {$notch_x + 50}]] [ord::microns_to_dbu [expr {$notch_y + 50}]]
    }
    halo {
      set box [$macro getBBox]
      $cell setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 10]}]
    }
    orient {
      $macro setPlacementStatus PLACED
      $macro setOrient MY
    }
    default {
      utl::error FLW 920 "unknown FLOORPLAN_FAULT $fault"
    }
  }
}

# Check the die against the core
set margins [list [expr {$core_x0 - [lindex $die 0]}] [expr {$core_y0 - [lindex $die 1]}] \
  [expr {[lindex $die 2] - $core_x1}] [expr {[lindex $die 3] - $core_y1}]]
set ok 1
foreach margin $margins {
  if {$margin < $die_margin - 0.001 || $margin > $die_margin + $die_margin_slack} {
    set ok 0
  }
}
verdict $ok "die margins [format {%.2f %.2f %.2f %.2f} {*}$margins] um (west south east north),\
  $die_margin to [expr {$die_margin + $die_margin_slack}] wanted"

# Sort the instances
set macros {}
set cells {}
set pads {}
set io_fillers 0
set corners 0
set bond_pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
  } elseif {[string match sg13g2_IOPad* $name]} {
    lappend pads $inst
  } elseif {[string match sg13g2_Filler* $name]} {
    incr io_fillers
  } elseif {$name eq "sg13g2_Corner"} {
    incr corners
  } elseif {[string match bondpad* $name]} {
    incr bond_pads
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros, [llength $pads] pads"

# Check that every cell and macro is placed
set unplaced 0
foreach inst [concat $cells $macros $pads] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check supply connections
set open_supplies 0
foreach inst [concat $cells $macros $pads] {
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {($sig eq "POWER" || $sig eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
verdict [expr {$open_supplies == 0}] "$open_supplies supply pins without a net"

# Check the notch is empty
set in_notch {}
foreach inst [concat $cells $macros] {
  if {[overlaps [box_um [$inst getBBox]] $notch]} {
    lappend in_notch [$inst getName]
  }
}
verdict [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch [lrange $in_notch 0 2]"
set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch]} {
    incr rows_in_notch
  }
}
verdict [expr {$rows_in_notch == 0}] "$rows_in_notch rows in the notch"
set straps_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [overlaps [box_um $wire] $notch]} {
        incr straps_in_notch
      }
    }
  }
}
verdict [expr {$straps_in_notch == 0}] "$straps_in_notch supply shapes in the notch"
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_um $box] eq $notch || ([um [$box xMin]] <= $notch_x + 0.01 && [um [$box yMin]] <= $notch_y + 0.01
      && [um [$box xMax]] >= $core_x1 - 0.01 && [um [$box yMax]] >= $core_y1 - 0.01)} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $covered [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
verdict [expr {[llength $open_layers] == 0}] "routing layers open to wires in the notch: $open_layers"

# Check the macros
# The pin side comes from the macro's own pins, turned by its orientation.
set halo_boxes {}
foreach macro $macros {
  set box [box_um [$macro getBBox]]
  set name [$macro getName]
  set orient [$macro getOrient]
  verdict [expr {$orient eq "R0" || $orient eq "MX"}] "$name lies $orient"
  set master [$macro getMaster]
  set pin_y 0.0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_y [expr {$pin_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
        incr pin_count
      }
    }
  }
  set pins_low [expr {$pin_y / $pin_count < [$master getHeight] / 2.0}]
  if {$orient eq "MX" || $orient eq "R180"} {
    set pins_low [expr {!$pins_low}]
  }
  lassign $box x0 y0 x1 y1
  if {$pins_low} {
    set room [expr {$y0 - $core_y0}]
  } elseif {$x1 > $notch_x} {
    set room [expr {$notch_y - $y1}]
  } else {
    set room [expr {$core_y1 - $y1}]
  }
  verdict [expr {$room >= 2 * $target_halo}] "$name faces its pins [expr {$pins_low ? {down} : {up}}],\
    [format %.1f $room] um from the core edge"
  verdict [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$name lies in the core"
  set corner_box [list [expr {$notch_x - $target_clearance}] [expr {$notch_y - $target_clearance}] \
    [expr {$notch_x + $target_clearance}] [expr {$notch_y + $target_clearance}]]
  verdict [expr {![overlaps $box $corner_box]}] "$name keeps $target_clearance um from the inner corner"
  lappend halo_boxes [list [expr {$x0 - $target_halo}] [expr {$y0 - $target_halo}] \
    [expr {$x1 + $target_halo}] [expr {$y1 + $target_halo}]] $box
}
set halo_overlaps 0
for {set i 0} {$i < [llength $halo_boxes]} {incr i 2} {
  lassign [lindex $halo_boxes $i] x0 y0 x1 y1
  set inner [list [expr {$x0 + 0.01}] [expr {$y0 + 0.01}] [expr {$x1 - 0.01}] [expr {$y1 - 0.01}]]
  for {set j [expr {$i + 2}]} {$j < [llength $halo_boxes]} {incr j 2} {
    if {[overlaps $inner [lindex $halo_boxes $j]]} {
      incr halo_overlaps
    }
  }
}
verdict [expr {$halo_overlaps == 0}] "$halo_overlaps macro halos overlap"

# Check no cell or row lies in a halo
set in_halo {}
foreach cell $cells {
  set box [box_um [$cell getBBox]]
  foreach {halo macro_box} $halo_boxes {
    set inner [list [expr {[lindex $halo 0] + 0.01}] [expr {[lindex $halo 1] + 0.01}] \
      [expr {[lindex $halo 2] - 0.01}] [expr {[lindex $halo 3] - 0.01}]]
    if {[overlaps $box $inner]} {
      lappend in_halo [$cell getName]
      break
    }
  }
}
verdict [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells in macro halos [lrange $in_halo 0 2]"

# Check Metal5 straps cross every macro
set bare {}
foreach macro $macros {
  set box [box_um [$macro getBBox]]
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5" && [overlaps [box_um $wire] $box]} {
          incr count
        }
      }
    }
    if {$count < 2} {
      lappend bare "[$macro getName]/$net_name"
    }
  }
}
verdict [expr {[llength $bare] == 0}] "macros without Metal5 straps of both supplies: $bare"

# Measure utilization of the free area
# The free area is the L less the macros and their halos, counted once where
# they meet. A scan flop adds 15 um2 to a plain one, and the clock tree and
# the repairs after placement still add cells. The layouts built at 8 ns grew
# by 2.9 % to 5.2 % from placement to routing (runs f39 to f46, f52 and f61),
# so a projection from placement is printed with the largest growth, and the
# placed figure is held to the target. The routed layout's own check holds
# the real figure.
set xs [list $core_x0 $core_x1 $notch_x]
set ys [list $core_y0 $core_y1 $notch_y]
foreach {halo macro_box} $halo_boxes {
  lappend xs [lindex $halo 0] [lindex $halo 2]
  lappend ys [lindex $halo 1] [lindex $halo 3]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set free 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  set xm [expr {($xa + $xb) / 2.0}]
  if {$xm < $core_x0 || $xm > $core_x1} {
    continue
  }
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    set ym [expr {($ya + $yb) / 2.0}]
    if {$ym < $core_y0 || $ym > $core_y1 || ($xm > $notch_x && $ym > $notch_y)} {
      continue
    }
    set blocked 0
    foreach {halo macro_box} $halo_boxes {
      if {$xm > [lindex $halo 0] && $xm < [lindex $halo 2] && $ym > [lindex $halo 1] && $ym < [lindex $halo 3]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      set free [expr {$free + ($xb - $xa) * ($yb - $ya)}]
    }
  }
}
set cell_area 0.0
set plain_flops 0
set scan_flops 0
foreach cell $cells {
  set master [$cell getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[string match sg13g2_dfr* [$master getName]]} {
    incr plain_flops
  }
}
set placed [expr {100.0 * $cell_area / $free}]
set projected [expr {100.0 * ($cell_area + 15.0 * $plain_flops) * 1.052 / $free}]
puts "check_floorplan: free area [format %.0f $free] um2, cells [format %.0f $cell_area] um2,\
  $plain_flops plain and $scan_flops scan flops"
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
  # Hold the routed layout's own figure, fill cells left out, to the target
  verdict [expr {abs($placed - $target_utilization) <= $utilization_tolerance}] \
    "utilization [format %.1f $placed] % of the routed layout,\
    $target_utilization +- $utilization_tolerance % wanted"
} else {
  verdict [expr {abs($placed - $target_utilization) <= $utilization_tolerance}] \
    "utilization [format %.1f $placed] % placed (about [format %.1f $projected] % once routed),\
    $target_utilization +- $utilization_tolerance % wanted"
}

# Check the pad ring
# Sides follow the interface: DAC bus south, receive bus west, cleaned bus
# east, the rest north. Pads facing the notch are supplies, north signal pads
# are packed west, every side has a core supply pair, and no two pads abut.
foreach side {north east south west} {
  set side_pads($side) {}
}
foreach pad $pads {
  lassign [box_um [$pad getBBox]] x0 y0 x1 y1
  set distance [dict create west [expr {$x0 - [lindex $die 0]}] south [expr {$y0 - [lindex $die 1]}] \
    east [expr {[lindex $die 2] - $x1}] north [expr {[lindex $die 3] - $y1}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  lappend side_pads($side) $pad
}
foreach side {north east south west} {
  set wrong {}
  set supplies {}
  set facing_notch {}
  set spans {}
  foreach pad $side_pads($side) {
    set name [$pad getName]
    set master [[$pad getMaster] getName]
    set supply [regexp {IOPad(IO)?V(dd|ss)$} $master]
    if {$supply} {
      lappend supplies $master
    } else {
      switch -glob $name {
        u_pad_dac_* {set wanted south}
        u_pad_rx_* {set wanted west}
        u_pad_clean_* {set wanted east}
        default {set wanted north}
      }
      if {$wanted ne $side} {
        lappend wrong $name
      }
    }
    lassign [box_um [$pad getBBox]] x0 y0 x1 y1
    if {$side eq "north" || $side eq "south"} {
      lappend spans [list $x0 $x1 $supply]
      set faces [expr {$side eq "north" && $x1 > $notch_x}]
    } else {
      lappend spans [list $y0 $y1 $supply]
      set faces [expr {$side eq "east" && $y1 > $notch_y}]
    }
    if {$faces && !$supply} {
      lappend facing_notch $name
    }
  }
  verdict [expr {[llength $side_pads($side)] == 19}] "$side side holds [llength $side_pads($side)] pads"
  verdict [expr {[llength $wrong] == 0}] "$side side signal pads of other sides: $wrong"
  verdict [expr {[lsearch $supplies sg13g2_IOPadVdd] >= 0 && [lsearch $supplies sg13g2_IOPadVss] >= 0}] \
    "$side side has core VDD and VSS pads"
  verdict [expr {[llength $facing_notch] == 0}] "$side side signal pads facing the notch: $facing_notch"
  set spans [lsort -real -index 0 $spans]
  set abutting 0
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1] < 1.0} {
      incr abutting
    }
  }
  verdict [expr {$abutting == 0}] "$side side has $abutting pads abutting a neighbour"
  if {$side eq "north"} {
    set last_signal -1
    set first_supply [llength $spans]
    for {set i 0} {$i < [llength $spans]} {incr i} {
      if {[lindex $spans $i 2]} {
        set first_supply [expr {min($first_supply, $i)}]
      } else {
        set last_signal $i
      }
    }
    verdict [expr {$last_signal < $first_supply}] "north signal pads packed west of the supply pads"
  }
}
verdict [expr {$corners == 4 && $bond_pads == [llength $pads] && $io_fillers > 0}] \
  "$corners corner cells, $bond_pads bond pads, $io_fillers I/O fillers"

# Check the spares
# A spare is named spare_gNN_<function><index>, where NN is its group, and
# each function has one kit cell. The tie cells of a group hold its inputs.
set spare_masters [dict create inv sg13g2_inv_1 buf sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 \
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 \
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 flop sg13g2_sdfrbp_1 gate sg13g2_slgcp_1 \
  tielo sg13g2_tielo tiehi sg13g2_tiehi]
set spare_functions [lrange [dict keys $spare_masters] 0 end-2]
set spares {}
set misnamed {}
foreach function [dict keys $spare_masters] {
  set spare_count($function) 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set kind ""
  if {[regexp {^spare_g(\d\d)_(\w+)$} $name -> group rest]} {
    dict for {function master} $spare_masters {
      if {[regexp "^$function\\d+\$" $rest] && [[$inst getMaster] getName] eq $master} {
        set kind $function
      }
    }
  }
  if {$kind eq ""} {
    lappend misnamed "$name ([[$inst getMaster] getName])"
    continue
  }
  lappend spares [list $inst $group $kind]
  incr spare_count($kind)
  set spare_group($group) 1
}
puts "check_floorplan: [llength $spares] spares in [array size spare_group] groups:\
  [join [lmap function [dict keys $spare_masters] {string cat $function " " $spare_count($function)}] {, }]"
verdict [expr {[llength $misnamed] == 0}] "[llength $misnamed] instances named spare_ outside the naming list\
  [lrange $misnamed 0 2]"

# Count the spares of each function against SPARE_COUNTS
set spare_counts [expr {[info exists ::env(SPARE_COUNTS)] ? $::env(SPARE_COUNTS) : ""}]
verdict [expr {$spare_counts ne ""}] "expected spare counts given: SPARE_COUNTS '$spare_counts'"
set wanted [dict create]
set unknown {}
foreach item $spare_counts {
  if {[regexp {^(\w+)=(\d+)$} $item -> function count] && [lsearch -exact $spare_functions $function] >= 0} {
    dict set wanted $function $count
  } else {
    lappend unknown $item
  }
}
verdict [expr {[llength $unknown] == 0}] "SPARE_COUNTS items outside the naming list: $unknown"
foreach function $spare_functions {
  set count [expr {$spare_counts eq "" ? "no count" : [dict exists $wanted $function] ? [dict get $wanted $function] : 0}]
  verdict [expr {$spare_count($function) eq $count}] \
    "$spare_count($function) spare $function ([dict get $spare_masters $function]), $count wanted"
}

# Sort the spares into free and in use by their connections
source [file join [file dirname [info script]] .. flow eco_spares.tcl]
foreach function $spare_functions {
  set free_count($function) 0
}
set used {}
set free_spares {}
foreach spare $spares {
  lassign $spare inst group function
  if {$function eq "tielo" || $function eq "tiehi"} {
    continue
  }
  lassign [plb_spare_use::state $inst] state reasons
  if {$state eq "free"} {
    incr free_count($function)
    lappend free_spares $spare
  } else {
    lappend used "[$inst getName] ([join $reasons {; }])"
  }
}
foreach item $used {
  puts "check_floorplan: spare in use $item"
}

# Count the free spares of each function against SPARE_FREE_COUNTS
# Before any change every spare is free, so SPARE_COUNTS stands in for it.
set free_counts [expr {[info exists ::env(SPARE_FREE_COUNTS)] ? [string trim $::env(SPARE_FREE_COUNTS)] : ""}]
set free_source SPARE_FREE_COUNTS
if {$free_counts eq ""} {
  set free_counts $spare_counts
  set free_source "SPARE_COUNTS, as SPARE_FREE_COUNTS is not set"
}
puts "check_floorplan: [llength $free_spares] spares free and [llength $used] in use, free counts wanted from $free_source"
set free_wanted [dict create]
set unknown {}
foreach item $free_counts {
  if {[regexp {^(\w+)=(\d+)$} $item -> function count] && [lsearch -exact $spare_functions $function] >= 0} {
    dict set free_wanted $function $count
  } else {
    lappend unknown $item
  }
}
verdict [expr {[llength $unknown] == 0}] "free count items outside the naming list: $unknown"
foreach function $spare_functions {
  set count [expr {$free_counts eq "" ? "no count" : [dict exists $free_wanted $function] ? [dict get $free_wanted $function] : 0}]
  verdict [expr {$free_count($function) eq $count}] "$free_count($function) free spare $function, $count wanted"
}

# Measure the reach of each function's free spares from every logic cell
# Spares are sorted into square buckets as wide as the reach, so that the
# search for the nearest one looks at a few buckets around the cell's own. A
# function with spares in use is measured and reported but not held to the
# reach, since a change takes the nearest spare and leaves a hole behind.
set reach [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : ""}]
verdict [string is double -strict $reach] "spare reach given: SPARE_REACH_UM '$reach'"
if {[string is double -strict $reach]} {
  set started [clock milliseconds]
  set bucket [ord::microns_to_dbu $reach]
  set die_box [$block getDieArea]
  set max_ring [expr {max([$die_box dx], [$die_box dy]) / $bucket + 1}]
  foreach spare $free_spares {
    lassign $spare inst group function
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend spare_at($function,[expr {$x / $bucket}],[expr {$y / $bucket}]) $x $y
  }

  proc spare_distance {function x y} {
    set bucket $::bucket
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    set best -1
    for {set ring 0} {$ring <= $::max_ring} {incr ring} {
      if {$best >= 0 && ($ring - 1) * $bucket > $best} {
        break
      }
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) != $ring} {
            continue
          }
          set key $function,[expr {$bx + $i}],[expr {$by + $j}]
          if {![info exists ::spare_at($key)]} {
            continue
          }
          foreach {sx sy} $::spare_at($key) {
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$best < 0 || $distance < $best} {
              set best $distance
            }
          }
        }
      }
    }
    return $best
  }

  set logic {}
  foreach cell $cells {
    set master [$cell getMaster]
    if {[string match spare_* [$cell getName]] || [regexp {^sg13g2_(fill|decap|tie|tap|antenna)} [$master getName]]
        || [regexp {^CORE_(WELLTAP|ANTENNACELL|TIEHIGH|TIELOW)} [$master getType]]} {
      continue
    }
    set box [$cell getBBox]
    lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$cell getName]
  }
  # A function that SPARE_COUNTS sets to 0 is not reached for
  set measured 0
  foreach function $spare_functions {
    if {[dict exists $wanted $function] && [dict get $wanted $function] == 0 && $spare_count($function) == 0} {
      puts "check_floorplan: no spare $function wanted, its reach is not measured"
      continue
    }
    incr measured
    set worst -1
    set worst_cell ""
    set beyond 0
    if {$free_count($function) > 0} {
      foreach {x y name} $logic {
        set distance [spare_distance $function $x $y]
        if {$distance > $bucket} {
          incr beyond
        }
        if {$distance > $worst} {
          set worst $distance
          set worst_cell $name
        }
      }
    }
    set taken [expr {$spare_count($function) - $free_count($function)}]
    if {$taken > 0 && $worst < 0} {
      puts "check_floorplan: note  spare $function all in use, none free to reach a logic cell"
    } elseif {$taken > 0} {
      puts "check_floorplan: note  spare $function with $taken in use, the free ones at most [format %.1f [um $worst]] um\
        from a logic cell (at $worst_cell), $beyond cells beyond $reach um, not held to the reach"
    } elseif {$worst < 0} {
      verdict 0 "no spare $function to reach [expr {[llength $logic] / 3}] logic cells"
    } else {
      verdict [expr {$beyond == 0}] "spare $function at most [format %.1f [um $worst]] um from a logic cell\
        (at $worst_cell), $beyond cells beyond $reach um"
    }
  }
  puts "check_floorplan: reach of $measured functions from [expr {[llength $logic] / 3}] logic cells\
    measured in [expr {[clock milliseconds] - $started}] ms"
}

# Check where the spares lie and that they are fixed
set spare_notch {}
set spare_halo {}
set spare_outside {}
set spare_loose {}
foreach spare $spares {
  set inst [lindex $spare 0]
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[overlaps $box $notch]} {
    lappend spare_notch $name
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend spare_outside $name
  }
  foreach {halo macro_box} $halo_boxes {
    set inner [list [expr {[lindex $halo 0] + 0.01}] [expr {[lindex $halo 1] + 0.01}] \
      [expr {[lindex $halo 2] - 0.01}] [expr {[lindex $halo 3] - 0.01}]]
    if {[overlaps $box $inner]} {
      lappend spare_halo $name
      break
    }
  }
  if {[lsearch -exact {FIRM LOCKED} [$inst getPlacementStatus]] < 0} {
    lappend spare_loose "$name ([$inst getPlacementStatus])"
  }
}
verdict [expr {[llength $spare_notch] == 0}] "[llength $spare_notch] spares in the notch [lrange $spare_notch 0 2]"
verdict [expr {[llength $spare_halo] == 0}] "[llength $spare_halo] spares in macro halos of $target_halo um\
  [lrange $spare_halo 0 2]"
verdict [expr {[llength $spare_outside] == 0}] "[llength $spare_outside] spares outside the core, in the pad ring\
  [lrange $spare_outside 0 2]"
verdict [expr {[llength $spare_loose] == 0}] "[llength $spare_loose] spares not fixed [lrange $spare_loose 0 2]"

# Check that every spare input is driven, and tied only within its group
# A free spare is tied by its own group alone. An input that a change took
# must have one driver, and a tie cell of another group is never one, so that
# no tie net leaves its group.
set undriven {}
set foreign {}
foreach spare $spares {
  lassign $spare inst group function
  if {$function eq "tielo" || $function eq "tiehi"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {flop gate} $function] >= 0 && [lsearch -exact {SCE SCD CLK} $pin] >= 0} {
      continue
    }
    set net [$iterm getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend drivers [$bterm getName]
      }
    }
    if {[llength $drivers] != 1} {
      lappend undriven "[$inst getName]/$pin ([llength $drivers] drivers)"
    } elseif {[regexp {^spare_g(\d\d)_tie} [lindex $drivers 0] -> tie_group] && $tie_group ne $group} {
      lappend foreign "[$inst getName]/$pin ([lindex $drivers 0])"
    }
  }
}
verdict [expr {[llength $undriven] == 0}] "[llength $undriven] spare inputs without exactly one driver\
  [lrange $undriven 0 2]"
verdict [expr {[llength $foreign] == 0}] "[llength $foreign] spare inputs tied by another group [lrange $foreign 0 2]"

# Check the span and load of every tie net of the spares
set max_tie_span 50.0
set max_tie_loads 8
set tie_nets 0
set wide {}
set crowded {}
set widest 0.0
foreach spare $spares {
  lassign $spare inst group function
  if {$function ne "tielo" && $function ne "tiehi"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr tie_nets
    set points {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        lappend points [um $x] [um $y]
      }
    }
    set span 0.0
    foreach {xa ya} $points {
      foreach {xb yb} $points {
        set span [expr {max($span, abs($xa - $xb) + abs($ya - $yb))}]
      }
    }
    set widest [expr {max($widest, $span)}]
    if {$span > $max_tie_span} {
      lappend wide "[$net getName] ([format %.1f $span] um)"
    }
    if {[llength [$net getITerms]] - 1 > $max_tie_loads} {
      lappend crowded "[$net getName] ([expr {[llength [$net getITerms]] - 1}] pins)"
    }
  }
}
verdict [expr {[llength $wide] == 0}] "[llength $wide] of $tie_nets spare tie nets span more than $max_tie_span um,\
  widest [format %.1f $widest] um [lrange $wide 0 2]"
verdict [expr {[llength $crowded] == 0}] "[llength $crowded] spare tie cells drive more than $max_tie_loads pins\
  [lrange $crowded 0 2]"

# Check the flow settings
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
verdict [expr {[lsearch -exact $dont_use sg13g2_IOPad*] >= 0}] "pads barred from synthesis and repair"
verdict [expr {[info exists ::env(DONT_BUFFER_PORTS)] && $::env(DONT_BUFFER_PORTS) == 1}] "no port buffers"
verdict [expr {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) eq $top_layer
  && [info exists ::env(MIN_ROUTING_LAYER)] && $::env(MIN_ROUTING_LAYER) eq $bottom_layer}] \
  "signal routing from $bottom_layer to $top_layer"
verdict [expr {[info exists ::env(MACRO_PLACE_HALO)] && [lindex $::env(MACRO_PLACE_HALO) 0] == $target_halo
  && [lindex $::env(MACRO_PLACE_HALO) 1] == $target_halo}] "macro halo of $target_halo um"
verdict [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"}] "corners slow and fast"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
