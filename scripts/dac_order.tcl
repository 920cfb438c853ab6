# Order of the DAC bus pins at one corner of the final layout

# dac_iq must rise ahead of every data bit that rises with it, by at least
# DAC_ORDER_CHECK ns, at the corner's latest delays (slow) or its earliest
# (fast), as the layout's repair holds it (flow/dac_order.tcl). One corner is
# loaded in the session, with the functional constraints at the period given.

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_sdc [file join [file dirname [info script]] .. constraints plb_func.sdc]
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow dac_order.tcl]

set corner $::env(CORNER)
set delay [dict get {slow max typ max fast min} $corner]
set least {}
set short 0
set out [open $::env(ORDER_FILE) w]
foreach pair [plb_dac_order::leads $delay ""] {
  lassign $pair bit lead
  puts $out [format "%s\t%d\t%.4f" $corner $bit $lead]
  puts [format "dac_order: %s corner, dac_data\[%d\] rises %.3f ns after dac_iq" $corner $bit $lead]
  if {$least eq "" || $lead < $least} {
    set least $lead
  }
  if {$lead < $::env(DAC_ORDER_CHECK)} {
    incr short
  }
}
close $out
if {$short > 0} {
  puts [format "dac_order: FAIL at the %s corner, %d data bits rise less than %.3f ns after dac_iq (least %.3f ns)" \
    $corner $short $::env(DAC_ORDER_CHECK) $least]
  exit 1
}
puts [format "dac_order: PASS at the %s corner, every data bit rises at least %.3f ns after dac_iq (least %.3f ns)" \
  $corner $::env(DAC_ORDER_CHECK) $least]
