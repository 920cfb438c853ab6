# Sample buses, host pins and receive crossings of the functional modes

# Port delays count from the clock's edge at its pad, as the board sees it, so
# they carry no reference pin inside the chip. Each is the interface's share of
# its clock's period.

# DAC bus and 1PPS output, against the forwarded DAC clock
set_output_delay -clock dac_clk -max [expr {0.4 * $::env(PERIOD)}] [get_ports {dac_data[*] dac_iq}]
set_output_delay -clock dac_clk -min 0.0 [get_ports {dac_data[*] dac_iq}]
set_output_delay -clock dac_clk -max [expr {0.5 * $::env(PERIOD)}] [get_ports pps_out]
set_output_delay -clock dac_clk -min 0.0 [get_ports pps_out]

# Receive bus
set_input_delay -clock rx_clk -max [expr {0.5 * $::env(FUNC_PERIOD)}] [get_ports {rx_data[*] rx_iq}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {rx_data[*] rx_iq}]

# Cleaned bus, against its own forwarded clock
set_output_delay -clock clean_clk -max [expr {0.45 * $::env(PERIOD)}] [get_ports {clean_data[*] clean_iq}]
set_output_delay -clock clean_clk -min 0.0 [get_ports {clean_data[*] clean_iq}]

# SPI, 1PPS and the chip reset are asynchronous and enter through two-stage
# synchronizers, so their paths are bounded instead of timed. Every bound is
# one functional period of the speed grade.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_ports {spi_sclk spi_cs_n spi_mosi pps_in rst_n}]
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi pps_in rst_n}]

# The board samples MISO on its own SPI clock and reads irq as a level, neither
# related to the core clock, so these outputs are bounded instead of timed.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -to [get_ports {spi_miso irq}]
set_false_path -hold -to [get_ports {spi_miso irq}]

# The FIFO's Gray write pointer crosses into the core through a synchronizer, and
# the words it qualifies are held until read, so the paths are bounded instead of
# timed against the unrelated clock.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]

# The receive reset bit enters the receive domain at its reset synchronizer, so
# the path is bounded instead of timed.
set_max_delay $::env(FUNC_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
