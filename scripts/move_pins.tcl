# Pins of a layout moved onto other nets

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc find_inst {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 990 "move_pins: no instance $name"
}

# Apply each move: instance, pin and the net it joins, or - to leave it open
# Wires stay as they are, since the checks read connections alone.
set stream [open $::env(MOVES_FILE)]
set moved 0
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name pin net_name
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "move_pins: no pin $pin on $name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$net_name eq "-"} {
    $iterm disconnect
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 992 "move_pins: no net $net_name"
    }
    $iterm connect $net
  }
  puts "move_pins: $name/$pin from $old_name to $net_name"
  incr moved
}
close $stream

write_db $::env(ODB_OUT)
puts "move_pins: $moved pins moved, written to $::env(ODB_OUT)"
