# Setup and power of a trial layout before routing

# One corner a session, as in the final timing. Wires are estimated from
# placement, with the layer values scaled for the slow corner as in the flow.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set corner $::env(CORNER)
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] layer_rc.tcl]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set name $::env(TRIAL_NAME)

# Report setup and hold
if {$corner ne "typ"} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "trial_report: %s %s setup %.3f hold %.3f" $name $corner $setup $hold]
  report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(TRIAL_DIR)/${name}_${corner}_setup.rpt
  exit
}

# Report power with the activity of the workload
# The activity is sign-off's, simulated on this trial's own netlist, and its
# file keeps the pins in a namespace of its own.
namespace eval ::so {}
source $::env(ACTIVITY_FILE)
set total 0.0
set pads 0.0
set clock_tree 0.0
set registers 0.0
set count 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  set inst_name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(u_pad_|IO_)} $inst_name]} {
    set pads [expr {$pads + $power}]
  } elseif {[regexp {^clkbuf_|^clkload} $inst_name]} {
    set clock_tree [expr {$clock_tree + $power}]
  } elseif {[regexp {^sg13g2_s?df|^sg13g2_s?lgcp} $cell]} {
    set registers [expr {$registers + $power}]
  }
  incr count
}
puts [format "trial_report: %s typ power %.3f mW, pads %.3f mW, core %.3f mW (clock tree %.3f, registers and gates %.3f) over %d cells" \
  $::env(TRIAL_NAME) [expr {$total * 1e3}] [expr {$pads * 1e3}] [expr {($total - $pads) * 1e3}] \
  [expr {$clock_tree * 1e3}] [expr {$registers * 1e3}] $count]
