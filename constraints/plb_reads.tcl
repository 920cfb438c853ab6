# Memory reads of functional operation

# Memory test compares
# No memory test runs in functional operation. Each collar's clock gate is then
# shut and its compare qualifier is low, which the second testbench asserts in
# every cycle of its runs, so no compare register takes a macro's read data and
# these paths are false here. The memory test mode times them at its own period.
set_false_path -from [get_cells -hierarchical *.u_macro] -to [get_cells -hierarchical *.u_collar.mismatch_q*]

# Code reads
# Every code memory read takes two cycles. No access comes at the edge after a
# read, which the code memory wrapper asserts in every simulation, and the
# fetch registers take the read data at the second edge, so the data may take
# two periods. The second testbench hides the data from the first edge after
# every read, and its code runs then fail on any register that takes it early.
set code_macros [get_cells -hierarchical *.u_code.u_macro]
set fetch_registers [get_cells -hierarchical {*.u_fetch.next_word_q* *.u_fetch.current_word_q* *.u_fetch.host_rdata_q*}]
set_multicycle_path -setup 2 -from $code_macros -to $fetch_registers
set_multicycle_path -hold 1 -from $code_macros -to $fetch_registers
