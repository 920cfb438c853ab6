# Netlist of the change, with the base layout's pad ring and scan chains

source [file join [file dirname [info script]] scan_common.tcl]

foreach lef $::env(ECO_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set top_module [$block getTopModule]

# Read the base layout's plan
set plan_cells {}
set plan_scan [dict create]
set plan_pins {}
proc plan_cell {name master} {
  lappend ::plan_cells [list $name $master]
}
proc plan_scan {name master} {
  dict set ::plan_scan $name $master
}
proc plan_pin {name pin kind args} {
  lappend ::plan_pins [list $name $pin $kind {*}$args]
}
proc plan_net {name pin net} {
  lappend ::plan_pins [list $name $pin net $net]
}
proc plan_clock {name pin launch} {
  lappend ::plan_pins [list $name $pin clock $launch]
}
source $::env(ECO_PLAN)

# Create the cells that synthesis does not make
set created 0
set made [dict create]
foreach entry $plan_cells {
  lassign $entry name master_name
  if {[plb_scan::find_inst $block $name] ne "NULL"} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "ECO netlist: master $master_name of $name is missing."
  }
  odb::dbInst_create $block $master $name 0 $top_module
  dict set made $name 1
  incr created
}

# Swap a cell for another master, keeping name, module and nets
proc swap_master {inst master_name} {
  set name [$inst getName]
  set module [$inst getModule]
  if {$module eq "NULL"} {
    set module $::top_module
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "ECO netlist: master $master_name of $name is missing."
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block $master $name 0 $module]
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 953 "ECO netlist: $master_name has no pin $pin of $name."
    }
    $iterm connect $net
  }
  return $new
}

# Give registers the names they have in the base layout
# Synthesis names a register by its RTL name and the kind of flop it made, so
# a register that a clock gate now loads (an enable flop become a plain one)
# comes back under a new name, and the netlist update would place it anew. A
# register of the new netlist that the base layout holds under another kind is
# renamed to the base layout's name, where ECO_RENAME_REGISTERS asks for it
# (the change of release 1.3 was made without).
proc register_stem {name} {
  regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} [plb_scan::plain_name $name] {} stem
  return $stem
}
set base_stems [dict create]
dict for {name master_name} $plan_scan {
  dict set base_stems [register_stem $name] $name
}
set renamed 0
set rename_registers [expr {[info exists ::env(ECO_RENAME_REGISTERS)] && $::env(ECO_RENAME_REGISTERS)}]
foreach inst [expr {$rename_registers ? [$block getInsts] : {}}] {
  set name [plb_scan::plain_name [$inst getName]]
  if {[dict exists $plan_scan $name]} {
    continue
  }
  set stem [register_stem $name]
  if {$stem eq $name || ![dict exists $base_stems $stem]} {
    continue
  }
  set base_name [dict get $base_stems $stem]
  if {[plb_scan::find_inst $block $base_name] ne "NULL"} {
    continue
  }
  if {[string first / [$inst getName]] >= 0} {
    set base_name [string map {. /} $base_name]
  }
  $inst rename $base_name
  if {[plb_scan::find_inst $block $base_name] eq "NULL"} {
    utl::error FLW 959 "ECO netlist: $name could not take the base layout's name $base_name."
  }
  incr renamed
}
puts "eco_netlist: $renamed registers take the names of the base layout's registers of another kind"

# Give the base layout's scan cells their masters
set swapped 0
set removed {}
dict for {name master_name} $plan_scan {
  set inst [plb_scan::find_inst $block $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    swap_master $inst $master_name
    incr swapped
  }
}

# Net driven by a cell pin, made if the pin drives none yet
proc source_net {inst_name pin} {
  set inst [plb_scan::find_inst $::block $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 954 "ECO netlist: $inst_name has no pin $pin."
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plb_scan::plain_name $inst_name]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan data of each flop, for chains that skip a removed flop
set scan_data [dict create]
foreach entry $plan_pins {
  lassign $entry name pin kind source source_pin
  if {$pin eq "SCD"} {
    dict set scan_data $name [list $kind $source $source_pin]
  }
}

proc resolve_net {kind source source_pin} {
  while {1} {
    if {$kind eq "port"} {
      set bterm [$::block findBTerm $source]
      if {$bterm eq "NULL"} {
        utl::error FLW 955 "ECO netlist: port $source is missing."
      }
      return [$bterm getNet]
    }
    set net [source_net $source $source_pin]
    if {$net ne "NULL"} {
      return $net
    }
    if {![dict exists $::scan_data $source]} {
      utl::error FLW 956 "ECO netlist: $source is missing from the new netlist."
    }
    lassign [dict get $::scan_data $source] kind source source_pin
  }
}

# Connect every test pin as the base layout has it
set connected 0
foreach entry $plan_pins {
  lassign $entry name pin kind source source_pin
  set inst [plb_scan::find_inst $block $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {$kind eq "clock"} {
    set launch [plb_scan::find_inst $block $source]
    if {$launch eq "NULL"} {
      utl::error FLW 957 "ECO netlist: $source, which launches into $name, is missing."
    }
    set net [plb_scan::pin_net $launch CLK]
  } elseif {$kind eq "net"} {
    if {![dict exists $made $name]} {
      continue
    }
    set net [$block findNet $source]
    if {$net eq "NULL"} {
      utl::error FLW 958 "ECO netlist: net $source of $name is missing."
    }
  } else {
    set net [resolve_net $kind $source $source_pin]
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
  incr connected
}

# Make scan cells of the new registers, each looped back until it is stitched
set scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_lgcp_1   sg13g2_slgcp_1]
set scan_en_net [plb_scan::pin_net [plb_scan::find_inst $block u_pad_scan_en] p2c]
set new_flops {}
set new_gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [plb_scan::plain_name [$inst getName]]
  if {![dict exists $scan_twin $master_name] || [dict exists $plan_scan $name] || [plb_scan::excluded $inst]} {
    continue
  }
  set new [swap_master $inst [dict get $scan_twin $master_name]]
  [$new findITerm SCE] connect $scan_en_net
  if {[string match *gcp* $master_name]} {
    incr new_gates
  } else {
    set q_net [source_net $name Q]
    [$new findITerm SCD] connect $q_net
    lappend new_flops $name
  }
}

set stream [open $::env(ECO_NEW_FLOPS) w]
foreach name $new_flops {
  puts $stream $name
}
close $stream

write_verilog $::env(ECO_NETLIST)
puts "eco_netlist: $created cells made, $swapped scan masters set, $connected test pins connected"
puts "eco_netlist: [llength $removed] scan flops gone ([join $removed {, }])"
puts "eco_netlist: [llength $new_flops] new scan flops, $new_gates new clock gates"
