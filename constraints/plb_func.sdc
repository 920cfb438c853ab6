# Functional mode

# Clocks
# PERIOD is the core clock's period in this mode and FUNC_PERIOD the speed
# grade's functional period, which the receive clock runs at.
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
create_clock -name rx_clk -period $::env(FUNC_PERIOD) [get_ports rx_clk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
source [file join [file dirname [info script]] plb_clocks.tcl]

# Boards tie the test pins low in operation, which also selects rx_clk for the
# receive domain.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The memories are used through their functional ports only, so the BIST enables
# are held off.
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]
set_case_analysis 0 [get_pins -hierarchical */B_BIST_EN]

# Ports and crossings
source [file join [file dirname [info script]] plb_ports.tcl]
source [file join [file dirname [info script]] plb_jtag.tcl]
source [file join [file dirname [info script]] plb_functional.tcl]
source [file join [file dirname [info script]] plb_reads.tcl]
