# After global placement

# Place the spare groups, then stitch the scan chains by place
# The groups are fixed before detailed placement, and their flops join the
# chains as every core flop does.
set flow_dir [file dirname [info script]]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]

# Tie the lockup latches and their tie cells to the supplies
global_connect

source [file join $flow_dir place_report.tcl]
