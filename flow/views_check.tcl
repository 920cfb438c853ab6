# Hand-off views, read back

set view_dir $::env(VIEW_DIR)
set corners $::env(VIEW_CORNERS)
set failures 0

proc fail {message} {
  global failures
  puts "views-check: FAIL $message"
  incr failures
}

proc port_names {names} {
  return [lsort [lmap name $names {string map {\\ {}} $name}]]
}

# Require every view
set expected [list plb_chip.gds plb_chip.lef plb_chip.v]
foreach corner $corners {
  lappend expected plb_chip_$corner.lib plb_chip_$corner.spef
}
foreach name $expected {
  if {![file isfile $view_dir/$name] || [file size $view_dir/$name] == 0} {
    fail "$name is missing or empty in $view_dir"
  }
}
if {$failures > 0} {
  exit 1
}

# Read the technology, the kit's cells and the abstract
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_lef $view_dir/plb_chip.lef
set abstract [[ord::get_db] findMaster plb_chip]
if {$abstract eq "NULL"} {
  fail "plb_chip.lef holds no plb_chip"
  exit 1
}
set lef_pins [port_names [lmap term [$abstract getMTerms] {$term getName}]]
set lef_signals [lmap name $lef_pins {expr {[regexp {^IO(VDD|VSS)$|^VDD$|^VSS$} $name] ? [continue] : $name}}]
puts "views-check: plb_chip.lef, [expr {[$abstract getWidth] / 1000.0}] x [expr {[$abstract getHeight] / 1000.0}] um,\
  [llength $lef_pins] pins ([llength $lef_signals] signals)"

# Read each corner's timing view
foreach corner $corners {
  set library [read_liberty $view_dir/plb_chip_$corner.lib]
  set cell [get_lib_cells plb_chip_$corner/plb_chip]
  set lib_pins [port_names [lmap port [get_lib_pins -of_objects $cell] {get_full_name $port}]]
  set lib_pins [lmap name $lib_pins {regsub {^.*/} $name {}}]
  set stream [open $view_dir/plb_chip_$corner.lib]
  set arcs [regexp -all {timing\s*\(\s*\)} [read $stream]]
  close $stream
  puts "views-check: plb_chip_$corner.lib, [llength $lib_pins] pins, $arcs timing groups"
  if {$lib_pins ne $lef_signals} {
    fail "plb_chip_$corner.lib and plb_chip.lef differ in their signal pins"
  }
}

# Link the netlist against the kit's Liberty of the slow corner
foreach library $::env(KIT_LIBS) {
  read_liberty $library
}
read_verilog $view_dir/plb_chip.v
link_design plb_chip
set ports [port_names [lmap port [get_ports *] {get_full_name $port}]]
puts "views-check: plb_chip.v linked, [llength [get_cells *]] instances, [llength $ports] ports"
if {$ports ne $lef_signals} {
  fail "plb_chip.v and plb_chip.lef differ in their signal ports"
}

# Read the constraints of every mode, each on a fresh link
set modes [lsort [glob -nocomplain $view_dir/sdc/plb_*.sdc]]
foreach sdc $modes {
  link_design plb_chip
  read_sdc $sdc
  puts "views-check: [file tail $sdc], [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
if {[llength $modes] != 4} {
  fail "sdc/ holds [llength $modes] mode files, expected 4"
}

# Read each corner's parasitics onto it
# The nets between the bond pads and the I/O cells are left out of the SPEF,
# as sign-off leaves them, so their drivers alone may stay unannotated.
foreach corner $corners {
  link_design plb_chip
  read_spef $view_dir/plb_chip_$corner.spef
  sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $report match unannotated] || ![regexp {Found (\d+) partially} $report match partial]} {
    fail "cannot read the annotation report of plb_chip_$corner.spef"
    continue
  }
  set inside {}
  set unloaded {}
  set listed 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set listed 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listed 0
    }
    set name [string trim $line]
    if {!$listed || $name eq "" || [llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    # A driver with no load has no path to time, so it is counted apart
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      lappend unloaded $name
      continue
    }
    if {$net eq "" || [lsearch -exact $ports [string map {\\ {}} [get_full_name $net]]] < 0} {
      lappend inside $name
    }
  }
  puts "views-check: plb_chip_$corner.spef read, $unannotated drivers without parasitics\
    ([llength $inside] of them off the port nets, [llength $unloaded] without loads: [lrange $unloaded 0 4]),\
    $partial with them in part"
  if {[llength $inside] > 0 || $partial > 0} {
    fail "plb_chip_$corner.spef leaves drivers inside the chip without parasitics: [lrange $inside 0 4]"
  }
}

if {$failures == 0} {
  puts "views-check: read back"
} else {
  exit 1
}
