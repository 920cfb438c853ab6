# Pseudolite beacon generator, chip level: limits of the 125 MHz speed grade

# the 100 MHz grade's limits with the functional clocks at 8 ns; the memory
# test stays at 100 MHz and scan at 25 MHz, and port budgets keep their
# share of the period

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; the bar is twice that
cells = 64000

# static drop within 2% at 1.25 times the workload's power, so 2 / 1.25 at that power
[limits]
ir_drop_pct = 1.6

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 8.0

# slow corner at 1.08 V and 125 C; hold is closed at the fast corner too
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# port budgets by interface, at the pins: 40%, 50%, 50% and 45% of the period
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["dac_data*", "dac_iq"]
modes = ["func", "bist"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["pps_out"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rx_data*", "rx_iq"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["clean_data*", "clean_iq"]
modes = ["func", "bist"]
output_ns = [0.0, 3.6]

# scan pins share the sample buses; the tester drives and strobes at a quarter of the 40 ns period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board loads up to 8 pF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 8000.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# the die is filled
[decks]
density = true

# one complex sample every two core cycles on each sample bus, from the sustained workload
[[goal]]
figure = "bench_dac_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_clean_cycles_per_sample"
max = 2.0

# March C- on all ten memories through the TAP in under 20,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 19999

# die outline frozen with the RTL: 2523 x 2281 um, from 52% utilization of what the notch, macros and halos leave
[[goal]]
figure = "die_area_um2"
max = 5755000
