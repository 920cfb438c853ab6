# Modes of the layout's timing

# The layout constraints become mode layout, and each tester's mode and the
# memory test a mode of its own at its own period, with a scene at every
# corner. Given a prefix, each scene takes the parasitics read under the name
# of the prefix and its corner. The layout mode is the mode of commands after.
proc plb_define_modes {spef_prefix} {
  set ::clock_tree_built 1
  set_mode layout
  source $::env(LAYOUT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set layout_period $::env(PERIOD)
  foreach sdc_file $::env(TEST_SDC_FILES) {
    set mode [regsub {^plb_} [file rootname [file tail $sdc_file]] {}]
    set ::env(PERIOD) $::env(PERIOD_$mode)
    read_sdc -mode $mode $sdc_file
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
      set spef {}
      if {$spef_prefix ne ""} {
        set spef [list -spef ${spef_prefix}_$corner]
      }
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) {*}$spef
    }
  }
  set ::env(PERIOD) $layout_period
  set_mode layout
}
