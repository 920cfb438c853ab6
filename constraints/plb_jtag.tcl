# JTAG port and TAP crossings, the same in every mode

# Board timing of the TAP pins
set_input_delay -clock jtag_tck -max 40.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# The TAP reset is asynchronous to every clock and is released by the board, so its
# paths are bounded instead of timed.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# The BIST start level crosses from the TAP into the core through a synchronizer,
# so the path is bounded instead of timed against the unrelated clock.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# The BIST done level enters the TAP domain through a synchronizer and the fail
# levels are read only once done is seen, so these paths are bounded instead of
# timed. In test mode rst_n reaches no jtag_tck flop, since jtag_trst_n alone
# resets the TAP, and the tester constraints time rst_n against clk.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
