# Layer parasitics by corner

# Sign-off extracts once and reads the capacitance 12% high at the slow corner
# and 12% low at the fast one. The estimates take the platform's layer values
# scaled the same way. One session gives every corner the values that were set
# last, so the estimates carry the slow corner's values, and hold repair
# switches to the fast corner's for its own pass.
set ::layer_rc_scales {slow 1.12 fast 0.88}

proc layer_rc_for {corner} {
  set scale [dict get $::layer_rc_scales $corner]
  rename set_layer_rc ::layer_rc_nominal
  rename set_wire_rc ::wire_rc_nominal
  proc ::set_layer_rc {args} "layer_rc_scaled ::layer_rc_nominal $scale {*}\$args"
  proc ::set_wire_rc {args} "layer_rc_scaled ::wire_rc_nominal $scale {*}\$args"
  source $::env(PLATFORM_DIR)/setRC.tcl
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::layer_rc_nominal set_layer_rc
  rename ::wire_rc_nominal set_wire_rc
  puts "layer_rc: wire capacitance of the $corner corner, x $scale"
}

proc layer_rc_scaled {command scale args} {
  set at [lsearch -exact $args -capacitance]
  if {$at >= 0} {
    lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * $scale}]
  }
  $command {*}$args
}

layer_rc_for slow
