# Core reset tree kept as placement built it

# In scan shift and capture the tester's rst_n reaches the core reset's mux
# 0.4 ns after clk at the fast corner, ahead of the registers' clocks, so
# removal needs delay on that input. Hold repair put it after the mux, where
# the functional release passes too: 2.3 ns of delay cells in the tree took
# the release's recovery at 8 ns to 0.35 ns (run f57). The tree's nets are
# kept from repair, so the delay goes ahead of the mux's test input.
set block [ord::get_db_block]
set mux [$block findInst u_core.u_clocks.u_core_reset.u_mux]
if {$mux eq "NULL"} {
  error "reset_tree: no core reset mux u_core.u_clocks.u_core_reset.u_mux"
}
set pending [list [[$mux findITerm X] getNet]]
set kept 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 1
  incr kept
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "reset_tree: $kept nets of the core reset tree kept from repair"
