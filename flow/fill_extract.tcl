# Extraction of the routed layout with its metal fill

# The fill is a grounded special net of the DEF, which OpenRCX counts as a
# neighbour of every wire, while it skips the FILLS section.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Check that the fill net holds every fill shape
set net [[ord::get_db_block] findNet FILL_GROUND]
if {$net eq "NULL"} {
  puts "FAIL: no net FILL_GROUND in $::env(DEF_FILE)"
  exit 1
}
set shapes 0
foreach wire [$net getSWires] {
  incr shapes [llength [$wire getWires]]
}
if {$shapes != $::env(FILL_SHAPES)} {
  puts "FAIL: FILL_GROUND holds $shapes shapes, not $::env(FILL_SHAPES)"
  exit 1
}
puts "fill_extract: FILL_GROUND holds $shapes shapes"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "fill_extract: wrote $::env(SPEF_FILE)"
