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
# SCE, so a spare gate whose GATE is tied low would leave its flop unclocked
# even in shift, where SCE opens it. GATE is held at 1 for timing in every
# mode on each gate whose GATE is still driven by a tie cell, so the free
# spare flops are timed as the core flops beside them on the chains. In
# operation and capture those gates stay shut, and this only adds checks on
# paths that never switch there. A spare gate that a metal-only change takes
# into use has its enable on GATE and is timed from it, so the gates are
# found by the driver of their GATE net and never by name. Netlists before
# placement have no spares.
foreach gate_pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name == sg13g2_slgcp_1"] \
    -filter "direction == input"] {
  if {[get_property $gate_pin lib_pin_name] ne "GATE"} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $gate_pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"} {
    set_case_analysis 1 $gate_pin
  }
}
