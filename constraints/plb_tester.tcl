# Ports at the tester's rate, in scan shift and capture

# The tester drives and strobes a quarter of the period after its clock edge.

# Sample buses, which also carry the scan chains
set_input_delay -clock clk -max [expr {0.25 * $::env(PERIOD)}] [get_ports {rx_data[*] rx_iq}]
set_input_delay -clock clk -min 0.0 [get_ports {rx_data[*] rx_iq}]
set_output_delay -clock clk -max [expr {0.25 * $::env(PERIOD)}] [get_ports {dac_data[*] dac_iq clean_data[*] clean_iq pps_out}]
set_output_delay -clock clk -min 0.0 [get_ports {dac_data[*] dac_iq clean_data[*] clean_iq pps_out}]

# Host pins and the chip reset, which the tester drives and strobes on its clock
set_input_delay -clock clk -max [expr {0.25 * $::env(PERIOD)}] [get_ports {spi_sclk spi_cs_n spi_mosi pps_in rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {spi_sclk spi_cs_n spi_mosi pps_in rst_n}]
set_output_delay -clock clk -max [expr {0.25 * $::env(PERIOD)}] [get_ports {spi_miso irq}]
set_output_delay -clock clk -min 0.0 [get_ports {spi_miso irq}]
