# Picture of a layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Mark the spare groups on request
# Each group gets a box 25 um wider than its cells on every side, drawn as a
# region of the picture's own database alone, and its cells are highlighted.
set mark_spares [expr {[info exists ::env(MARK_SPARES)] && $::env(MARK_SPARES)}]
set spare_cells {}
if {$mark_spares} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d\d)_} [$inst getName] -> group]} {
      continue
    }
    lappend spare_cells [$inst getName]
    set box [$inst getBBox]
    if {[info exists group_box($group)]} {
      lassign $group_box($group) x0 y0 x1 y1
      set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [ord::microns_to_dbu 25]
  foreach group [lsort [array names group_box]] {
    lassign $group_box($group) x0 y0 x1 y1
    set region [odb::dbRegion_create $block $group]
    odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "picture: [array size group_box] spare groups of [llength $spare_cells] cells marked"
}

# Mark the spares that a change took into use on request
# A spare is in use once any of its inputs but the clock and scan pins has left
# its group's tie nets. Each gets a box 60 um wider than the cell on every
# side, so that it shows at the size of the whole die, and a highlight of its
# own colour.
set mark_used [expr {[info exists ::env(MARK_USED_SPARES)] && $::env(MARK_USED_SPARES)}]
set used_cells {}
if {$mark_used} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 60]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}
          || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend used_cells [$inst getName]
        set box [$inst getBBox]
        set region [odb::dbRegion_create $block used_[$inst getName]]
        odb::dbBox_create $region [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        break
      }
    }
  }
  puts "picture: [llength $used_cells] spares in use marked ([join $used_cells {, }])"
}

# Draw cells, macros, pads and blockages without wires or straps
proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::mark_spares || $::mark_used} {
    gui::set_display_controls "Misc/Regions" visible true
  }
  foreach name $::spare_cells {
    gui::highlight_inst $name 1
  }
  foreach name $::used_cells {
    gui::highlight_inst $name 3
  }
  gui::fit
  set die [[ord::get_db_block] getDieArea]
  set height 1600.0
  if {[info exists ::env(IMAGE_HEIGHT)]} {
    set height $::env(IMAGE_HEIGHT)
  }
  set resolution [expr {[ord::dbu_to_microns [$die dy]] / double($height)}]
  save_image -resolution $resolution $::env(IMAGE_FILE)
}
gui::show draw_layout false
puts "picture: $::env(IMAGE_FILE)"
