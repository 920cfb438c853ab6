# Layout constraints

# Functional clocks
# PERIOD and FUNC_PERIOD are the periods of the functional mode that the
# layout is built for.
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
create_clock -name rx_clk -period $::env(FUNC_PERIOD) [get_ports rx_clk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
source [file join [file dirname [info script]] plb_clocks.tcl]

# The test pins are static in every mode and are left free here, so that
# placement and repair also see the shift and test-mode paths, which the
# sign-off modes take one at a time.
set_false_path -from [get_ports {test_mode scan_en}]

# Ports and crossings
source [file join [file dirname [info script]] plb_ports.tcl]
source [file join [file dirname [info script]] plb_jtag.tcl]
source [file join [file dirname [info script]] plb_functional.tcl]

# The reset muxes pass the tester's rst_n to the core and receive domains only
# in test mode, where the scan modes time it against clk. With test_mode free
# here, those paths would fall under the bound of rst_n as an asynchronous
# input, which left hold repair no room for the removal delay that the scan
# modes need ahead of the muxes (run f60).
set_false_path -from [get_ports rst_n] -through [get_pins {u_core.u_clocks.u_core_reset.u_mux/A1
  u_core.u_clocks.u_core_reset.g_pin.u_pin_mux/A1 u_core.u_clocks.u_rx_reset.u_mux/A1}]

# Functional memory reads
# The memory test's compares are timed in the memory test mode, which the
# layout times beside these constraints once the clock tree stands.
source [file join [file dirname [info script]] plb_reads.tcl]

# Receive-domain clock mux
# With test_mode free the mux passes rx_clk and clk alike, so each input gets a
# generated clock at the mux output, and the two never run at once. The tree
# builder stops on two clocks at one pin, so they are made once the tree stands.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set rx_mux u_core.u_clocks.u_rx_clock_mux.u_mux
  create_generated_clock -name rx_domain_rx -master_clock rx_clk -combinational \
    -source [get_pins $rx_mux/A0] [get_pins $rx_mux/X]
  create_generated_clock -name rx_domain_core -master_clock clk -combinational -add \
    -source [get_pins $rx_mux/A1] [get_pins $rx_mux/X]
  set_clock_groups -physically_exclusive -group rx_domain_rx -group rx_domain_core

  # The receive domain on rx_clk crosses to the core as in the functional mode,
  # through the Gray pointer's synchronizer and the receive reset synchronizer.
  set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_clocks rx_domain_rx] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks rx_domain_rx] -to [get_clocks clk]
  set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_domain_rx]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_domain_rx]

  # The receive bus is timed on rx_clk only while test_mode is low. With it high
  # the bus carries scan data, which the shift mode times against clk.
  set_false_path -from [get_clocks rx_clk] -to [get_clocks rx_domain_core]
}
