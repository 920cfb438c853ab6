# Spare cells free and in use

# A spare is free while every input that its group ties stays on a tie cell of
# the group with the same level, and it drives no load but its scan chain or
# its group's flop. A change in metal alone keeps every name, so the state is
# read from the connections and never from a name.
namespace eval plb_spare_use {
  variable masters {
    inv sg13g2_inv_1 buf sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
    flop sg13g2_sdfrbp_1 gate sg13g2_slgcp_1
  }
  variable tied_low {
    sg13g2_inv_1 {A} sg13g2_buf_1 {A} sg13g2_nand2_1 {A B} sg13g2_nor2_1 {A B}
    sg13g2_and2_1 {A B} sg13g2_or2_1 {A B} sg13g2_xor2_1 {A B} sg13g2_xnor2_1 {A B}
    sg13g2_mux2_1 {A0 A1 S} sg13g2_a21oi_1 {A1 A2 B1} sg13g2_o21ai_1 {A1 A2 B1}
    sg13g2_sdfrbp_1 {D} sg13g2_slgcp_1 {GATE}
  }
  variable tied_high {sg13g2_sdfrbp_1 {RESET_B}}

  # Group and function of a spare logic cell, or nothing for any other cell
  proc spare_of {inst} {
    variable masters
    if {![regexp {^spare_g(\d\d)_(\w+)$} [$inst getName] -> group rest]} {
      return {}
    }
    dict for {function master} $masters {
      if {[regexp "^$function\\d+\$" $rest] && [[$inst getMaster] getName] eq $master} {
        return [list $group $function]
      }
    }
    return {}
  }

  proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
  }

  # Input pins and ports that a net reaches, through buffers and delay cells
  proc loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
          continue
        }
        lappend found $iterm
      }
    }
    return $found
  }

  proc describe {load} {
    if {[string match *dbBTerm* $load]} {
      return "port [$load getName]"
    }
    return "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }

  # Loads that are neither a scan chain's next flop or latch nor the group's own flop
  proc functional_loads {inst group pin} {
    set found {}
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach load [loads $net] {
      if {![string match *dbBTerm* $load]} {
        set other [$load getInst]
        set load_pin [[$load getMTerm] getName]
        set load_master [[$other getMaster] getName]
        if {$pin eq "Q" && $load_pin eq "SCD" && [regexp {^sg13g2_sdf} $load_master]} {
          continue
        }

        # Skip the chain's latches, which take a flop's bit or a gate's clock
        if {[regexp {^sg13g2_dl[hl]} $load_master] && (($pin eq "Q" && $load_pin eq "D")
            || ($pin eq "GCLK" && $load_pin in {GATE GATE_N}))} {
          continue
        }
        if {$pin eq "GCLK" && $load_pin eq "CLK" && [regexp "^spare_g${group}_flop\\d+\$" [$other getName]]} {
          continue
        }
      }
      lappend found $load
    }
    return $found
  }

  # Tie level that drives a pin from the group, or the net that drives it otherwise
  proc tie_level {iterm group} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no net"
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    if {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [lindex $drivers 0]
      if {[regexp "^spare_g${group}_tie(lo|hi)\\d+\$" [$tie getName] -> level]
          && [[$tie getMaster] getName] eq "sg13g2_tie$level"} {
        return $level
      }
    }
    return "net [$net getName]"
  }

  # State of a spare: free or used, and what takes it out of the free ones
  proc state {inst} {
    variable tied_low
    variable tied_high
    lassign [spare_of $inst] group function
    set master [[$inst getMaster] getName]
    set reasons {}

    # Check the tied inputs
    foreach {pins level} [list [dict get $tied_low $master] lo \
        [expr {[dict exists $tied_high $master] ? [dict get $tied_high $master] : {}}] hi] {
      foreach pin $pins {
        set found [tie_level [$inst findITerm $pin] $group]
        if {$found ne $level} {
          lappend reasons [expr {$found eq "no net" ? "$pin open" : $found in {lo hi} ?
            "$pin on the group's tie-$found net" : "$pin on $found"}]
        }
      }
    }

    # Check the outputs
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set found [functional_loads $inst $group $pin]
      if {[llength $found] > 0} {
        set count [llength $found]
        lappend reasons "$pin drives $count load[expr {$count == 1 ? "" : "s"}]\
          ([join [lmap load [lrange $found 0 2] {describe $load}] {, }][expr {$count > 3 ? ", ..." : ""}])"
      }
    }
    return [list [expr {[llength $reasons] == 0 ? "free" : "used"}] $reasons]
  }

  # Whether a spare drives a load of the logic
  # A gate serves the logic through its group's flops once they are in use.
  proc serves {inst} {
    lassign [spare_of $inst] group function
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[llength [functional_loads $inst $group $pin]] > 0} {
        return 1
      }
      if {$pin ne "GCLK"} {
        continue
      }
      foreach load [loads [$iterm getNet]] {
        if {![string match *dbBTerm* $load] && [spare_of [$load getInst]] ne ""
            && [lindex [state [$load getInst]] 0] eq "used"} {
          return 1
        }
      }
    }
    return 0
  }

  # Spare logic cells of a block by state, as lists of {inst group function reasons}
  proc by_state {block} {
    set free {}
    set used {}
    foreach inst [$block getInsts] {
      set spare [spare_of $inst]
      if {$spare eq ""} {
        continue
      }
      lassign [state $inst] kind reasons
      lappend $kind [list $inst {*}$spare $reasons]
    }
    return [list $free $used]
  }
}
