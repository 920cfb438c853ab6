# Memory reads of functional operation

# Memory test compares
# No memory test runs in functional operation. Each collar's clock gate is then
# shut and its compare qualifier is low, which the second testbench asserts in
# every cycle of its runs, so no compare register takes a macro's read data and
# these paths are false here. The memory test mode times them at its own period.
set_false_path -from [get_cells -hierarchical *.u_macro] -to [get_cells -hierarchical *.u_collar.mismatch_q*]
