# Change in metal alone

# The routed layout of the last release takes a functional change through its
# spare cells alone. Spare pins leave their tie nets and join the nets that
# the change table gives, loads move onto the spares' outputs, and only the
# nets whose pins changed lose their wires and are routed again. No cell is
# added, removed, moved or resized, and the fill cells stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set reach_limit [expr {$::env(SPARE_REACH_UM) * $units}]
set max_loads 8

proc fail {message} {
  utl::error FLW 980 "Metal change: $message"
}

# Cell classes by master
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

proc is_tie {inst} {
  regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]
}

proc is_combinational {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]
                && ![regexp {^sg13g2_(s?df|dl|s?lgcp|fill|decap|antenna|tie)} $master]}]
}

# Register name of an instance, as the RTL gives it
proc base_name {inst} {
  return [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::units}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [continue] : $iterm}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin."
  }
  return [$iterm getNet]
}

# Find the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  dict set registers [base_name $inst] $inst
}

proc find_register {name} {
  if {![dict exists $::registers $name]} {
    fail "no cell named $name."
  }
  return [dict get $::registers $name]
}

# Registers, macros and pads that a cell's output reaches through logic
array set reach_memo {}

proc reach {inst} {
  set name [$inst getName]
  if {[info exists ::reach_memo($name)]} {
    return $::reach_memo($name)
  }
  set ::reach_memo($name) {}
  set found [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_of [$iterm getNet]] {
      set sink [$load getInst]
      if {[[$load getMTerm] getName] in {SCD SCE}} {
        dict set found (scan) 1
      } elseif {[is_combinational $sink]} {
        foreach key [reach $sink] {
          dict set found $key 1
        }
      } else {
        dict set found [base_name $sink] 1
      }
    }
  }
  set ::reach_memo($name) [dict keys $found]
  return $::reach_memo($name)
}

# A load serves the change alone when everything it reaches is a target
proc reached {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] in {SCD SCE}} {
    return (scan)
  }
  return [expr {[is_combinational $inst] ? [reach $inst] : [list [base_name $inst]]}]
}

proc exclusive {iterm targets} {
  set reached [reached $iterm]
  if {$reached eq ""} {
    return 0
  }
  foreach name $reached {
    if {![target $name $targets]} {
      return 0
    }
  }
  return 1
}

proc touches_target {iterm targets} {
  set reached [reached $iterm]
  foreach name $reached {
    if {[target $name $targets]} {
      return 1
    }
  }
  return 0
}

proc target {name targets} {
  foreach prefix $targets {
    if {$name eq $prefix || [string match "$prefix\\\[*" $name]} {
      return 1
    }
  }
  return 0
}

# Nets of a register's output tree, through buffers and inverters, each with
# its polarity (0 true, 1 inverted) and the cells that drive it from the root
proc output_tree {root} {
  set nets [list [list $root 0 {}]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net polarity path
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL"} {
          lappend nets [list [$out getNet] [expr {$polarity ^ [is_inverter $inst]}] [concat $path [list $inst]]]
        }
      }
    }
  }
  return $nets
}

# Read the change table
set table_file $::env(METAL_CHANGE_TABLE)
set flops {}
set gates {}
set reset_unit ""
set targets {}
set stream [open $table_file]
foreach line [split [read $stream] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    flop { lappend flops [lrange $words 1 3] }
    gate { lappend gates [lrange $words 1 3] }
    reset { set reset_unit [lindex $words 1] }
    loads { lappend targets {*}[lrange $words 1 end] }
    default { fail "cannot read '$line' of $table_file." }
  }
}
close $stream
if {$flops eq "" || $targets eq "" || $reset_unit eq ""} {
  fail "$table_file gives no flop, no loads or no reset."
}
puts "metal_change: [llength $flops] flops and [llength $gates] gates from $table_file, loads [join $targets {, }]"

# Record the layout before the change
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set base [cell_state $block]

# Free spares: every input of a free spare is on a tie net
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SCD SCE}} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![is_tie $driver]} {
      return 0
    }
  }
  return 1
}

set free_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && [is_free $inst]} {
    lappend free_flops $inst
  }
}
puts "metal_change: [llength $free_flops] spare flops free"

# Pin changes, applied together once every query has been answered
set changes {}
set touched [dict create]

proc move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  lappend ::changes [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
}

# Nearest net of a tree with room for one more load
proc nearest_net {candidates inst} {
  set best NULL
  set best_distance 0
  foreach net $candidates {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [loads_of $net]] >= $::max_loads} {
      continue
    }
    set d [distance $driver $inst]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Loads to move from a register's tree onto a spare's Q and Q_N
proc collect {net polarity entry_net entry_path targets} {
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {$net eq $entry_net} {
      lappend ::to_true $load
    } elseif {[lsearch -exact $entry_path $inst] >= 0} {
      collect [[output_iterm $inst] getNet] [expr {$polarity ^ [is_inverter $inst]}] $entry_net $entry_path $targets
    } elseif {[exclusive $load $targets]} {
      lappend [expr {$polarity ? "::to_inverted" : "::to_true"}] $load
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      collect [[output_iterm $inst] getNet] [expr {$polarity ^ [is_inverter $inst]}] $entry_net $entry_path $targets
    } elseif {[touches_target $load $targets]} {
      fail "[$inst getName] serves [join $targets {, }] and other registers, so the change needs more than a flop."
    }
  }
}

proc worst {inst cells} {
  set worst 0
  foreach cell $cells {
    set worst [expr {max($worst, [distance $inst $cell])}]
  }
  return $worst
}

# Take each new register into a spare flop
set report {}
foreach entry $flops {
  lassign $entry rtl_name spare_name source_name
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || [lsearch -exact $free_flops $spare] < 0} {
    fail "$spare_name is not a free spare flop."
  }
  set source [find_register $source_name]
  set root [pin_net $source Q]

  # Loads in the source's tree that serve the target registers alone
  set tree [output_tree $root]
  set entry_net ""
  foreach item $tree {
    lassign $item net polarity path
    set loads [loads_of $net]
    if {$polarity == 0 && $loads ne ""
        && [llength [lmap load $loads {expr {[exclusive $load $targets] ? $load : [continue]}}]] == [llength $loads]} {
      set entry_net $net
      set entry_path $path
      break
    }
  }
  if {$entry_net eq ""} {
    fail "no net of $source_name's tree serves [join $targets {, }] alone, so the change needs more than a flop."
  }

  # Every other load that serves the targets alone moves too, with the cells
  # below it, and a load that serves them among others stops the change
  set ::to_true {}
  set ::to_inverted {}
  collect $root 0 $entry_net $entry_path $targets

  # Reach of the spare to the cells that it will drive
  set to_true $::to_true
  set to_inverted $::to_inverted
  set driven [lmap load [concat $to_true $to_inverted] {$load getInst}]
  set reach [worst $spare $driven]
  foreach other $free_flops {
    if {[worst $other $driven] < $reach} {
      fail "[$other getName] lies nearer than $spare_name to the cells that $rtl_name drives."
    }
  }
  if {$reach > $reach_limit} {
    fail "$spare_name lies [um $reach] um from a cell that $rtl_name drives, beyond [um $reach_limit] um."
  }
  set free_flops [lmap other $free_flops {expr {$other eq $spare ? [continue] : $other}}]
  if {[llength $to_true] + 1 > $max_loads || [llength $to_inverted] > $max_loads} {
    fail "$rtl_name would drive [llength $to_true] and [llength $to_inverted] loads from Q and Q_N."
  }

  # Data, reset and loads
  set reset_nets {}
  foreach inst [$block getInsts] {
    if {[string match "$reset_unit.*" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      set net [pin_net $inst RESET_B]
      if {$net ne "NULL" && [lsearch -exact $reset_nets $net] < 0} {
        lappend reset_nets $net
      }
    }
  }
  set reset_net [nearest_net $reset_nets $spare]
  if {$reset_net eq "NULL"} {
    fail "no reset net of $reset_unit has room for $spare_name."
  }
  set data_driver [driver_of $entry_net]
  move [$spare findITerm D] $entry_net
  move [$spare findITerm RESET_B] $reset_net
  set q_net [pin_net $spare Q]
  foreach load $to_true {
    move $load $q_net
  }
  if {$to_inverted ne ""} {
    set qn_net [pin_net $spare Q_N]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block ${spare_name}_qn]
      [$spare findITerm Q_N] connect $qn_net
    }
    foreach load $to_inverted {
      move $load $qn_net
    }
  }
  lappend report [format "%s: %s, data from %s (driver %s, %s um), reset from %s (driver %s, %s um),\
    %d loads on Q and %d on Q_N, farthest %s um" $rtl_name $spare_name [$entry_net getName] [$data_driver getName] \
    [um [distance $spare $data_driver]] [$reset_net getName] [[driver_of $reset_net] getName] \
    [um [distance $spare [driver_of $reset_net]]] [llength $to_true] [llength $to_inverted] [um $reach]]
  set taken($spare_name) 1
}

# Take each new clock gate into the spare gate of its flop's group
foreach entry $gates {
  lassign $entry rtl_name spare_name source_name
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || [[$spare getMaster] getName] ne "sg13g2_slgcp_1" || ![is_free $spare]} {
    fail "$spare_name is not a free spare clock gate."
  }
  set clocked [lmap load [loads_of [pin_net $spare GCLK]] {
    expr {[info exists taken([[$load getInst] getName])] ? [[$load getInst] getName] : [continue]}}]
  if {$clocked eq ""} {
    fail "$spare_name clocks none of the spare flops taken."
  }
  set source [find_register $source_name]
  set candidates [lmap item [output_tree [pin_net $source Q]] {
    expr {[lindex $item 1] == 0 ? [lindex $item 0] : [continue]}}]
  set enable [nearest_net $candidates $spare]
  if {$enable eq "NULL"} {
    fail "no net of $source_name's tree has room for $spare_name."
  }
  move [$spare findITerm GATE] $enable
  lappend report [format "%s: %s, enable from %s (driver %s, %s um), clocks %s" $rtl_name $spare_name \
    [$enable getName] [[driver_of $enable] getName] [um [distance $spare [driver_of $enable]]] [join $clocked {, }]]
}

foreach line $report {
  puts "metal_change: $line"
}
foreach change $changes {
  puts "metal_change: pin [lindex $change 0] from [lindex $change 1] to [lindex $change 2]"
}

# Take the wires off every net whose pins changed, and route them again
set nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
}
puts "metal_change: [llength $nets] nets routed again: [join [lsort [dict keys $touched]] {, }]"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_metal_drc.rpt -verbose 1]
global_route -end_incremental
detailed_route {*}$route_args

# Antennas are mended by the router's layer changes alone, since a diode is a
# cell
set antennas [check_antennas]
puts "metal_change: $antennas nets with antenna violations after routing"
if {$antennas} {
  fail "$antennas nets break the antenna rules, and no diode can be added."
}
if {![design_is_routed]} {
  fail "the layout has unrouted nets."
}

# Every cell must stand as it stood, fill included
set final [cell_state $block]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $final {
  if {![dict exists $base $name]} {
    incr added
  } elseif {[lindex [dict get $base $name] 0] ne [lindex $entry 0]} {
    incr resized
  } elseif {[lrange [dict get $base $name] 1 2] ne [lrange $entry 1 2]} {
    incr moved
  }
}
dict for {name entry} $base {
  if {![dict exists $final $name]} {
    incr removed
  }
}
set stream [open $::env(REPORTS_DIR)/metal_changes.txt w]
puts $stream "cells [dict size $final]"
puts $stream "cells_added $added"
puts $stream "cells_removed $removed"
puts $stream "cells_resized $resized"
puts $stream "cells_moved $moved"
puts $stream "pins_moved [llength $changes]"
puts $stream "nets_routed_again [llength $nets]"
foreach name [lsort [dict keys $touched]] {
  puts $stream "net $name"
}
foreach change $changes {
  puts $stream "pin [join $change { }]"
}
foreach line $report {
  puts $stream "spare $line"
}
close $stream
puts "metal_change: $added cells added, $removed removed, $resized resized, $moved moved,\
  [llength $changes] pins moved, [llength $nets] nets routed again"
if {$added || $removed || $resized || $moved} {
  fail "the change touched cells."
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
