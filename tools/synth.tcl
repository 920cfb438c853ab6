# Chip synthesis

proc env_list {name} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

set top $::env(DESIGN_NAME)
set reports $::env(SYNTH_REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Read the slow corner, standard cells first for the units
foreach lib [env_list SYNTH_LIB_FILES] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [env_list SYNTH_LEF_FILES] {
  read_lef -library $lef
}

# Bar pads, scan flops and the platform's list
set_dont_use [env_list DONT_USE_CELLS]

# Keep registers as written
# Registers must pair by name with the RTL for the sign-off checks, and no
# register may hold its complement, or the equivalence check loses the pairs.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none
set_layout_estimate -no_port_buffers

# Read the design
read_rtl -top $top -ignore_assertions {*}[env_list SYNTH_SOURCES]
link_design $top

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_FILE)

# Build the operators as a reference synthesis built them, where one is given
# A small change of the RTL otherwise draws the cells of unrelated sums and
# products anew, and the ECO then places and routes them again.
if {[info exists ::env(SYNTH_REFERENCE)] && $::env(SYNTH_REFERENCE) ne ""} {
  synthesize -effort high -like $::env(SYNTH_REFERENCE)
} else {
  synthesize -effort high
}

# Write netlist
write_netlist $::env(SYNTH_NETLIST)

# Report area and timing
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cell_usage.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_memories > $reports/synth_memories.txt
report_choices > $reports/synth_choices.txt

# Count cells by unit, without buffers
# Placement removes the buffers of synthesis and buffers anew, so buffers are
# left out of the count that sizes the floorplan. Logic cells carry no module
# path in the flat netlist: each goes to the unit of the first register or
# macro that it feeds.
proc unit_of {name} {
  if {[regexp {^(u_core\.u_[a-z_0-9]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}
set counts {}
set areas {}
foreach cell [get_cells *] {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq "" || [get_property $cell is_buffer]} {
    continue
  }
  set master [get_name $lib_cell]
  if {[string match sg13g2_IOPad* $master] || [string match RM_IHPSG13_* $master]} {
    continue
  }
  set unit [unit_of [get_full_name $cell]]
  if {$unit eq ""} {
    set unit (top)
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] > 0} {
      foreach end [get_fanout -from [lindex $outputs 0] -endpoints_only -only_cells] {
        set end_unit [unit_of [get_full_name $end]]
        if {$end_unit ne ""} {
          set unit $end_unit
          break
        }
      }
    }
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set flops [llength [all_registers -cells]]
set out [open $reports/synth_units.txt w]
puts $out [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-24s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $out [format "%-24s %8d %12.1f" total $total_cells $total_area]
puts $out [format "%-24s %8d" registers $flops]
close $out
puts "synth: $total_cells cells without buffers, [format %.0f $total_area] um2, $flops registers"
