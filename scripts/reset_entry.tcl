# Core reset entry at the memory pins, at one corner of the final layout

# The core reset asserts at a clk edge (edge X), from the flop held_q[1] of its
# synchronizer. Its fall runs through the reset tree to every register's clear,
# and from each register's output through logic to the memories' functional
# pins. These paths are timed here with the clear arcs enabled, from that flop
# to every functional pin of every memory port. One corner is loaded in the
# session, with the functional constraints at the period given.
#
# At the slow corner a port passes when every such path meets setup at edge
# X + 1, or when the synchronizer's output holds every enable of the port low
# from edge X: with held_q[1] and stage2_q low, as they are from that edge, the
# enables must be constant 0, the paths from held_q[1] to them must meet setup
# at edge X + 1, and every path through the clears must settle before the last
# edge that the shortest reset holds the output low for (SETTLE_EDGES after X).
# At the fast corner every path through the clears, and held_q[1]'s paths to
# the enables, must meet hold at edge X.

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_sdc [file join [file dirname [info script]] .. constraints plb_func.sdc]
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set corner $::env(CORNER)
set delay [dict get {slow max fast min} $corner]
set period $::env(PERIOD)
set settle_edges $::env(SETTLE_EDGES)
set failures 0

proc fail {message} {
  puts "reset_entry: FAIL, $message"
  exit 1
}

proc ns {value} {
  return [format %.3f $value]
}

# Find the asserting flop and the second stage, by name among the clocked cells
proc one_flop {pattern what} {
  set found {}
  foreach cell [get_cells -hierarchical *u_core_reset*] {
    if {[regexp $pattern [get_full_name $cell]]
        && [llength [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]] == 1} {
      lappend found $cell
    }
  }
  if {[llength $found] > 1} {
    fail "[llength $found] cells match the $what"
  }
  return $found
}

set start [one_flop {\.g_edge\.held_q\[1\]} "asserting flop"]
if {$start eq ""} {
  fail "no asserting flop held_q\[1\] in the core reset synchronizer"
}
set start_pin [get_pins -of_objects $start -filter "direction == input && is_clock"]
if {[llength $start_pin] != 1} {
  fail "the asserting flop has [llength $start_pin] clock pins"
}
puts "reset_entry: asserting flop [get_full_name $start]"

set release [one_flop {\.stage2_q} "synchronizer's second stage"]
if {$release eq ""} {
  fail "no second stage stage2_q in the core reset synchronizer"
}
set gate_clock $start_pin
set gate_outs {}
foreach flop [list $start $release] {
  set out [get_pins -of_objects $flop -filter "direction == output"]
  if {[llength $out] != 1} {
    fail "[get_full_name $flop] has [llength $out] output pins"
  }
  lappend gate_outs $out
}

# Collect the functional pins of every memory port
set ports {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp {^([AB])_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$} [get_property $pin lib_pin_name] -> side kind]} {
      set key "[get_full_name $macro] $side"
      dict lappend ports $key $pin
      if {$kind in {MEN WEN REN}} {
        dict lappend enables $key $pin
      }
    }
  }
}
if {[dict size $ports] != 11} {
  fail "[dict size $ports] memory ports found, 11 expected"
}

# Find the ports whose enables the synchronizer's output holds low
set held {}
set_case_analysis 0 $gate_outs
foreach key [dict keys $ports] {
  set low 1
  foreach pin [dict get $enables $key] {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      set low 0
    }
  }
  if {$low} {
    lappend held $key
  }
}
unset_case_analysis $gate_outs

# Worst path to each pin from a start pin
proc worst {from pins delay} {
  set worst {}
  foreach path [find_timing_paths -from $from -to $pins -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    set pin [get_full_name [get_property $path endpoint]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $arrival $pin]
    }
  }
  return $worst
}

# Judge every port
set out [open $::env(ENTRY_FILE) w]
puts $out [join {corner port held clear_slack clear_arrival clear_pin gate_slack rule result} \t]
foreach key [dict keys $ports] {
  set pins [dict get $ports $key]
  set is_held [expr {$key in $held}]
  set clear [worst $start_pin $pins $delay]
  set gate_slack ""
  if {$is_held} {
    # Time held_q[1]'s own paths to the enables, with the clears left out
    set sta_preset_clear_arcs_enabled 0
    set gate_path [worst $gate_clock [dict get $enables $key] $delay]
    set sta_preset_clear_arcs_enabled 1
    if {$gate_path eq ""} {
      fail "no timed path from held_q\[1\] to the enables of $key"
    }
    set gate_slack [lindex $gate_path 0]
  }

  # Apply the rule of the corner
  if {$clear eq ""} {
    set result pass
    set rule "no path through the clears"
    set clear [list "" "" ""]
  } elseif {$delay eq "min"} {
    set rule "hold at edge X"
    set result [expr {[lindex $clear 0] >= 0 && ($gate_slack eq "" || $gate_slack >= 0) ? "pass" : "FAIL"}]
  } elseif {$is_held} {
    set rule "enables held low from edge X, clears settled by edge X + $settle_edges"
    set settled [expr {[lindex $clear 0] + ($settle_edges - 1) * $period}]
    set result [expr {$gate_slack >= 0 && $settled >= 0 ? "pass" : "FAIL"}]
  } else {
    set rule "setup at edge X + 1"
    set result [expr {[lindex $clear 0] >= 0 ? "pass" : "FAIL"}]
  }
  if {$result ne "pass"} {
    incr failures
  }
  set clear_slack [expr {[lindex $clear 0] eq "" ? "none" : [ns [lindex $clear 0]]}]
  set clear_arrival [expr {[lindex $clear 1] eq "" ? "none" : [ns [lindex $clear 1]]}]
  set gate_figure [expr {$gate_slack eq "" ? "none" : [ns $gate_slack]}]
  puts $out [join [list $corner $key [expr {$is_held ? "yes" : "no"}] $clear_slack $clear_arrival \
    [lindex $clear 2] $gate_figure $rule $result] \t]
  puts [format "reset_entry: %s corner, %s: %s, clears %s ns (arrival %s ns at %s), held_q\[1\] to the enables %s ns, %s" \
    $corner $key $rule $clear_slack $clear_arrival [lindex $clear 2] $gate_figure $result]
}
close $out

if {$failures > 0} {
  puts "reset_entry: FAIL at the $corner corner, period $period ns, $failures of [dict size $ports] memory ports"
  exit 1
}
puts "reset_entry: PASS at the $corner corner, period $period ns, [dict size $ports] memory ports, [llength $held] held by the synchronizer's output"
