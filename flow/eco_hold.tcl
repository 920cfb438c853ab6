# Hold repair on the routed layout

# Estimates before routing place some clock leaves up to 70 ps late, so hold
# met in their view can come out thin once the tree is routed. The routed
# layout is extracted, scaled by corner as sign-off scales it, and hold is
# repaired against that. Touched nets lose their wires and are routed again.
set eco_dir $::env(RESULTS_DIR)/eco_hold
file mkdir $eco_dir
set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Extract from the DEF in a session of sign-off's extractor
# The layout session's own extraction gave the memory pins' hold up to 33 ps
# more than sign-off's (run f55: 0.130 ns after the repair, 0.097 ns in the
# final timing), so the repair now reads sign-off's parasitics.
proc eco_hold_extract {eco_dir project_dir} {
  write_def $eco_dir/routed.def
  set ::env(LEF_FILES) $::env(EXTRACT_LEF_FILES)
  set ::env(DEF_FILE) $eco_dir/routed.def
  set ::env(SPEF_FILE) $eco_dir/nominal.spef
  exec $::env(EXTRACT_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $project_dir/flow/extract.tcl > $eco_dir/extract.log 2>@1
  file delete $eco_dir/routed.def
  foreach {corner scale} $::layer_rc_scales {
    exec python3 $project_dir/scripts/corner_spef.py $eco_dir/nominal.spef $eco_dir/$corner.spef \
      --cap-scale $scale >@ stdout
    read_spef -corner $corner $eco_dir/$corner.spef
    read_spef -name routed_$corner $eco_dir/$corner.spef
  }
}

proc eco_hold_report {label} {
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {$name eq "fast" || [string match *_fast $name]} {
      lappend figures [format "hold %.3f ns in %s" [sta::worst_slack -min -scene $name] $name]
    } else {
      lappend figures [format "setup %.3f ns in %s" [sta::worst_slack -max -scene $name] $name]
    }
  }
  puts "eco_hold: $label: [join $figures {, }]"
}

# Time the routed layout, in the scan modes and the memory test too
# Repair after routing otherwise saw the layout constraints alone, and left the
# tester's rst_n with 0.08 ns too little removal at the fast corner, which the
# estimates before routing had shown met (run f60).
eco_hold_extract $eco_dir $project_dir
source [file join [file dirname [info script]] modes.tcl]
plb_define_modes routed
eco_hold_report "routed"

# Record every cell's place and master
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup to its margin, then hold, and legalize the new buffers
# Hold repair keeps the setup margin too, so that its delay cells never take
# a path below it.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_args $::env(ECO_HOLD_ARGS)
}
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args -verbose

# Take back hold delay that the forwarded buses do not need, and keep
# dac_iq's rise ahead of the DAC data bits' rises at the pins
source [file join [file dirname [info script]] dac_order.tcl]
set trimmed_cells [plb_dac_order::trim_ports $::env(PORT_HOLD_KEEP) $::env(DAC_DATA_HOLD_KEEP)]
puts "eco_hold: [llength $trimmed_cells] delay cells shorter on the forwarded buses"
set order_cells [plb_dac_order::repair $::env(DAC_ORDER_MARGIN) $::env(DAC_ORDER_CELL) 2 $::env(DAC_ORDER_HOLD)]
puts "eco_hold: [llength $order_cells] cells changed or added for the DAC bus order"
detailed_placement

# Remove the cells that drive no load
source [file join [file dirname [info script]] eco_unloaded.tcl]
lassign [plb_unloaded::remove $block] dropped_cells dropped_nets
puts "eco_hold: [llength $dropped_cells] cells without loads removed, [llength $dropped_nets] nets lose their wires"

# Take the wires off every net of a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [dict size $touched] nets routed again"

# Route the touched nets, and repair antennas on them
global_route -end_incremental
detailed_route {*}$::all_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}

# Time the repaired layout
eco_hold_extract $eco_dir $project_dir
eco_hold_report "repaired"
