# Extraction of the routed layout

# The layout is read from its DEF with the kit's views, and extracted with the
# kit's pattern rules, as sign-off does.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
