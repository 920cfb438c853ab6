# Pseudolite beacon generator, chip level: the 125 MHz speed grade of a new implementation from the RTL

include = ["signoff/plb125.limits.toml", "signoff/plb_design.toml"]
name = "plb125"

# layout variant and its netlist of synthesis
# The RTL implemented anew (variant base), as CI places and checks it, whose
# synthesis leaves 1_2_yosys.v. Release 1.3's ECO is judged with
# -D variant=eco -D synth=1_2_kept.v. Release 1.6, a change in metal alone on
# release 1.5's layout, has a configuration of its own (plb_metal.toml).
[vars]
variant = "base"
synth = "1_2_yosys.v"
layout = "6_final.def"

[files]
synth = "build/flow/results/ihp-sg13g2/plb_chip/$variant/$synth"
def = "build/flow/results/ihp-sg13g2/plb_chip/$variant/$layout"
gds = "build/flow/results/ihp-sg13g2/plb_chip/$variant/7_chip.gds"

# ports, pins and outline held to release 1.0's layout, rebuilt from its commit
[frozen]
start = "build/base_1.0/tree/build/flow/results/ihp-sg13g2/plb_chip/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# modes, each with the core clock's period and the speed grade's functional
# period, which times the receive clock and bounds every crossing
[[mode]]
name = "func"
sdc = ["constraints/plb_func.sdc"]
vars = { PERIOD = "8.0", FUNC_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/plb_shift.sdc"]
vars = { PERIOD = "40.0", FUNC_PERIOD = "8.0" }

[[mode]]
name = "capture"
sdc = ["constraints/plb_capture.sdc"]
vars = { PERIOD = "40.0", FUNC_PERIOD = "8.0" }

[[mode]]
name = "bist"
sdc = ["constraints/plb_bist.sdc"]
vars = { PERIOD = "10.0", FUNC_PERIOD = "8.0" }

# activity from the sustained workload, over its steady part
# The workload runs at the grade's 8 ns, given ahead of the bench's own
# period, which the testbench takes from the first such argument.
[power]
workload = "test=workload +period_ns=8.0"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
