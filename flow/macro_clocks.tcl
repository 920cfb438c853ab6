# Memory clock pins one buffer nearer the root

# The tree builder gives each memory's clock pins a last buffer of their own
# (sg13g2_buf_1, about 0.19 ns at the slow corner), so a memory's clock comes
# about 0.25 ns after the clocks of the registers that take its read data. The
# memory test times those reads in one cycle, and they kept 0.84 ns at 10 ns
# (run f56) where the memory's access takes 7.7 ns. Each such buffer is taken
# out and the pins join the net ahead of it, and then the net ahead of each
# further buffer up to MACRO_CLOCK_LEVELS levels in all; those buffers keep
# their other loads. No net is taken past MACRO_CLOCK_MAX_FANOUT loads, the
# fanout that sign-off allows. Hold into the memories gains by the same
# amount, and setup into them loses it, which repair after the tree sees.
# Input pins on a net
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
set bypassed 0
foreach inst $memories {
  foreach pin {A_CLK B_CLK} {
    set clock_iterm [$inst findITerm $pin]
    if {$clock_iterm eq "NULL" || $clock_iterm eq ""} {
      continue
    }
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Take only a buffer that drives clock pins of this memory alone
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm getInst] eq $inst} {
        lappend loads $iterm
      } else {
        set driver ""
        set loads {}
        break
      }
    }
    if {$driver eq "" || $loads eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set upstream [[$buffer findITerm A] getNet]
    if {[llength [load_pins $upstream]] - 1 + [llength $loads] > $::env(MACRO_CLOCK_MAX_FANOUT)} {
      continue
    }

    # Move the pins ahead of the buffer and remove it
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    puts "macro_clocks: [$inst getName] $pin and [expr {[llength $loads] - 1}] more pins moved from [$buffer getName] to [$upstream getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr bypassed

    # Move them on ahead of further buffers, which keep their other loads
    for {set level 1} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
      set driver ""
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set next [[[$driver getInst] findITerm A] getNet]
      if {[llength [load_pins $next]] + [llength $loads] > $::env(MACRO_CLOCK_MAX_FANOUT)} {
        break
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $next
      }
      puts "macro_clocks: [$inst getName] $pin moved on ahead of [[$driver getInst] getName] to [$next getName]"
      set upstream $next
    }
  }
}
puts "macro_clocks: $bypassed memory clock buffers taken out"
