# Cells that drive no load

namespace eval plb_unloaded {
  # Fill, decap, tie, tap and antenna cells and the pad ring serve without a load
  proc exempt {inst} {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap|tie|tap|antenna)} [$master getName]]} {
      return 1
    }
    return [regexp {^(PAD|COVER|RING|ENDCAP)} [$master getType]]
  }

  # Spares wait without loads for a metal-only change, so they are kept by
  # their name alone. A spare named otherwise is found like any other cell.
  proc spare {inst} {
    return [string match spare_* [$inst getName]]
  }

  proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"}]
  }

  # A cell with output pins none of which reaches an input or a port
  proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && [is_load $other]} {
          return 0
        }
      }
    }
    return [expr {$outputs > 0}]
  }

  proc cells {block} {
    set found {}
    foreach inst [$block getInsts] {
      if {![exempt $inst] && ![spare $inst] && [unloaded $inst]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc spares {block} {
    set found {}
    foreach inst [$block getInsts] {
      if {[spare $inst] && ![exempt $inst] && [unloaded $inst]} {
        lappend found $inst
      }
    }
    return $found
  }

  # Remove unloaded cells until none is left, since a removal can unload the
  # cell that drove it. Nets left without pins go, and every net that loses a
  # pin loses its wire, clock nets included, so that no stub stays behind.
  # Returns the names of the removed cells and of the nets to route again.
  proc remove {block} {
    set removed {}
    set unwired [dict create]
    set found [cells $block]
    while {[llength $found] > 0} {
      foreach inst $found {
        if {[[$inst getMaster] isBlock]} {
          utl::error FLW 981 "ECO: macro [$inst getName] drives no load."
        }
        if {[$inst isDoNotTouch]} {
          utl::error FLW 982 "ECO: [$inst getName] drives no load and must not be touched; a spare's name must start with spare_."
        }
        set nets {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
            lappend nets $net
          }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
          dict unset unwired [$net getName]
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
          }
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
          dict set unwired [$net getName] 1
        }
      }
      set found [cells $block]
    }
    return [list $removed [dict keys $unwired]]
  }
}
