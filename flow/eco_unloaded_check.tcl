# Unloaded cell check

source [file join [file dirname [info script]] eco_unloaded.tcl]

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
close $stream

# Count the spares kept without a load
set spares [llength [plb_unloaded::spares $block]]

set total [llength [$block getInsts]]
if {[llength $found] > 0} {
  puts "eco-unloaded: FAIL, [llength $found] of $total cells drive no load:\
    [join [lrange [lmap inst $found {$inst getName}] 0 9] {, }]; list in $::env(CHECK_REPORT);\
    $spares spares without a load, by name prefix spare_"
  exit 1
}
puts "eco-unloaded: PASS, $spares spares without a load, by name prefix spare_, and every other of the $total cells\
  drives a load or is a fill, decap, tie, tap, antenna or pad ring cell"
