# After the power grid

# Join the core supply pads to the ring, then check the grid
set flow_dir [file dirname [info script]]
source [file join $flow_dir pad_straps.tcl]
source [file join $flow_dir pdn_check.tcl]

# Keep signal wires 5 um from the wide supply shapes on TopMetal2
# The kit wants 5 um beside a TopMetal2 line wider than 5.0 um where two lines
# run side by side for over 50 um (rule TM2.bR), a rule that the technology LEF
# leaves out, so the router sees each supply shape on TopMetal2 wider than
# 2.5 um, the ring's 5.0 um lines among them, widened by the difference to the
# LEF's own spacing.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set margin [expr {[ord::microns_to_dbu 5.0] - [$layer getSpacing]}]
set wide [ord::microns_to_dbu 2.5]
set kept 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || min([$box getDX], [$box getDY]) <= $wide} {
        continue
      }
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr kept
    }
  }
}
puts "after_pdn: $kept TopMetal2 supply shapes kept 5 um from signal wires"
