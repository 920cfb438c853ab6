# Unloaded cell check

source [file join [file dirname [info script]] eco_unloaded.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# List every cell that drives no load
set found [plb_unloaded::cells $block]
set stream [open $::env(CHECK_REPORT) w]
puts $stream "# Cells that drive no load in $::env(CHECK_ODB)"
foreach inst $found {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  puts $stream "[$inst getName] [[$inst getMaster] getName] $pins"
}

# Sort the spares into free and used by their connections
# A used spare must drive a load of the logic, beside its scan chain or its
# group's flop, or it is a cell without a load like any other.
lassign [plb_spare_use::by_state $block] free used
set idle {}
foreach spare $used {
  set inst [lindex $spare 0]
  if {![plb_spare_use::serves $inst]} {
    lappend idle [$inst getName]
  }
}

# Write the spares to the report and the log
puts $stream "# Spares in use: [llength $used]"
foreach spare $used {
  lassign $spare inst group function reasons
  set line "[$inst getName] [[$inst getMaster] getName] in_use [join $reasons {; }]"
  puts $stream $line
  puts "eco-unloaded: spare $line"
}
puts $stream "# Spares free: [llength $free]"
foreach spare $free {
  lassign $spare inst group function
  puts $stream "[$inst getName] [[$inst getMaster] getName] free"
  puts "spare free: [$inst getName]"
}
close $stream

# Count the free spares by function
set counts [dict create]
foreach function [dict keys $plb_spare_use::masters] {
  dict set counts $function 0
}
foreach spare $free {
  dict incr counts [lindex $spare 2]
}
set by_function [join [lmap {function count} $counts {expr {$count ? "$function $count" : [continue]}}] {, }]
set used_names [lmap spare $used {[lindex $spare 0] getName}]
puts "eco-unloaded: [llength $free] spares free ($by_function), [llength $used] in use[expr {[llength $used] ?
  " ([join $used_names {, }])" : ""}]"

set total [llength [$block getInsts]]
set failed 0
if {[llength $found] > 0} {
  puts "eco-unloaded: FAIL, [llength $found] of $total cells drive no load:\
    [join [lrange [lmap inst $found {$inst getName}] 0 9] {, }]; list in $::env(CHECK_REPORT)"
  set failed 1
}
if {[llength $idle] > 0} {
  puts "eco-unloaded: FAIL, [llength $idle] spares in use drive no load of the logic: [join $idle {, }]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "eco-unloaded: PASS, [llength $free] spares free and [llength $used] in use, told by their connections,\
  and every other of the $total cells drives a load or is a fill, decap, tie, tap, antenna or pad ring cell"
