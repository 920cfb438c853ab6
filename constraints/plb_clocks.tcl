# Clocks shared by every mode

# Forward the core clock with the DAC and cleaned buses
create_generated_clock -name dac_clk -source [get_ports clk] -divide_by 1 [get_ports dac_clk]
create_generated_clock -name clean_clk -source [get_ports clk] -divide_by 1 [get_ports clean_clk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Spare flops
# The timer takes a clock gate's output from its GATE pin alone and leaves out
# SCE, so the spare gates, whose GATE is tied low, would leave their flops
# unclocked even in shift, where SCE opens them. GATE is held at 1 for timing
# in every mode, so the spare flops are timed as the core flops beside them
# on the chains. In operation and capture their gates stay shut, and this only
# adds checks on paths that never switch there. Netlists before placement
# have no spares, hence -quiet.
set_case_analysis 1 [get_pins -quiet spare_g*_gate0/GATE]
