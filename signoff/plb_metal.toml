# Pseudolite beacon generator, chip level: release 1.6, a change in metal alone

include = ["signoff/plb.limits.toml", "signoff/plb_design.toml"]
name = "plb-metal"

# Release 1.5's routed layout with 1.6's change made through its spare cells
# (make metal), and 1.6's RTL synthesized, so that equivalence proves the
# changed netlist against it
[vars]
variant = "metal"

[files]
synth = "build/flow/results/ihp-sg13g2/plb_chip/$variant/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/plb_chip/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/plb_chip/$variant/7_chip.gds"

# cells, fill cells, ports, pins and outline held to release 1.5's final
# layout, rebuilt from its commit, so that only metal changed
[frozen]
start = "build/base_1.5/tree/build/flow/results/ihp-sg13g2/plb_chip/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "Release 1.6 is made in metal alone on release 1.5's layout: no cell may be added, removed, moved or resized, fill cells included."

# modes, each with the core clock's period and the speed grade's functional
# period, which times the receive clock and bounds every crossing
[[mode]]
name = "func"
sdc = ["constraints/plb_func.sdc"]
vars = { PERIOD = "10.0", FUNC_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/plb_shift.sdc"]
vars = { PERIOD = "40.0", FUNC_PERIOD = "10.0" }

[[mode]]
name = "capture"
sdc = ["constraints/plb_capture.sdc"]
vars = { PERIOD = "40.0", FUNC_PERIOD = "10.0" }

[[mode]]
name = "bist"
sdc = ["constraints/plb_bist.sdc"]
vars = { PERIOD = "10.0", FUNC_PERIOD = "10.0" }

# activity from the sustained workload, over its steady part
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
