# Scan capture mode

# Clocks at the tester's rate
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
source [file join [file dirname [info script]] plb_clocks.tcl]

# The tester holds test mode high and the scan enable low for the capture pulse.
# Test mode also runs the receive domain on clk, so rx_clk is not defined here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ports and crossings
source [file join [file dirname [info script]] plb_ports.tcl]
source [file join [file dirname [info script]] plb_jtag.tcl]
source [file join [file dirname [info script]] plb_tester.tcl]
