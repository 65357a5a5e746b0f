# Kamet-PIMC clock tree procedures

# The latest rising arrival at a pin. Update the arrivals first, since the
# path query does not.
proc pimc_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc pimc_sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

proc pimc_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pimc_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pimc_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction"
}

proc pimc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Whether a clock gate hangs anywhere below a tree buffer.
proc pimc_feeds_gate {buffer} {
  if {[info exists ::pimc_gate_below($buffer)]} {
    return $::pimc_gate_below($buffer)
  }
  set found 0
  set net [[pimc_pin $buffer output] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[pimc_is_buffer $inst]} {
        set found [pimc_feeds_gate $inst]
      } else {
        set found [pimc_is_gate $inst]
      }
      if {$found} break
    }
  }
  set ::pimc_gate_below($buffer) $found
  return $found
}

# The pin at which a register's group is delayed: the input of the highest
# tree buffer above it that feeds registers only, or its own clock pin.
proc pimc_pad_point {iterm} {
  set point $iterm
  while {1} {
    set driver [pimc_driver [$point getNet]]
    if {$driver eq "" || ![pimc_is_buffer [$driver getInst]] || [pimc_feeds_gate [$driver getInst]]} {
      return $point
    }
    set point [pimc_pin [$driver getInst] input]
  }
}

# Put buffers in front of a pin, beside the cell that owns it.
proc pimc_pad {iterm count name} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::pimc(clock_pad_buffer) -load_pins [list [$iterm getName]] \
      -location [list [pimc_um $x] [pimc_um $y]] -buffer_name $name -net_name ${name}_net
  }
  return $count
}

# Delay the early register groups of a clock, so that every register lies
# within the window below the latest one of the built tree.
proc pimc_balance {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [pimc_is_macro [$iterm getInst]] || [pimc_is_gate [$iterm getInst]]} continue
    dict lappend groups [pimc_pad_point $iterm] $pin
  }
  set added 0
  for {set round 0} {$round < $::pimc(balance_rounds)} {incr round} {
    sta::worst_slack_cmd max
    set earliest [dict create]
    set latest 0.0
    dict for {point pins} $groups {
      set times [lmap pin $pins {pimc_arrival $pin}]
      dict set earliest $point [tcl::mathfunc::min {*}$times]
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    }
    if {$round == 0} {
      set floor [expr {$latest - $::pimc(balance_window)}]
    }
    set count 0
    dict for {point time} $earliest {
      set needed [expr {int(round(($floor - $time) / $::pimc(clock_pad_delay)))}]
      if {$needed > 0} {
        incr count [pimc_pad $point $needed clkpad]
      }
    }
    puts [format "  %s round %d: %d groups, latest %.1f ps, %d buffers added below %.1f ps" \
      $clock $round [dict size $groups] $latest $count $floor]
    incr added $count
    if {$count == 0} break
    estimate_parasitics -placement
  }
  return $added
}

# The clock pins of the registers whose outputs reach a macro's inputs
# through logic alone. The macro's own clock pin is off its net by then.
proc pimc_input_registers {macro} {
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  set clocks {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL"} {
        lappend clocks $clock
      } elseif {![pimc_is_macro $driver]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# The nets of the tree below a root net, through buffers only, so that a
# macro hung on any of them keeps its own clock gate.
proc pimc_tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [pimc_is_buffer [$iterm getInst]]} {
        set output [[pimc_pin [$iterm getInst] output] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc pimc_distance {first second} {
  lassign [$first getAvgXY] ok x1 y1
  lassign [$second getAvgXY] ok x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
