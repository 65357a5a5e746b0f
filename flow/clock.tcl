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

# Put buffers in front of a pin, beside it. An SRAM's clock pin lies far
# from the SRAM's origin.
proc pimc_pad {iterm count name} {
  lassign [$iterm getAvgXY] ok x y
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

# The gate above an instance's clock input, through tree buffers, or
# nothing for a gate on the ungated trunk.
proc pimc_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [pimc_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[pimc_is_gate $source]} {
      return $source
    }
    if {![pimc_is_buffer $source]} {
      return ""
    }
    set net [[pimc_pin $source input] getNet]
  }
}

# Clock gates by their place in the tree: a root gate has no gate above it,
# a bank gate has one.
proc pimc_clock_gates {block kind} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![pimc_is_gate $inst]} continue
    set root [expr {[pimc_gate_above $inst] eq ""}]
    if {($kind eq "root") == $root} {
      lappend gates $inst
    }
  }
  return $gates
}

proc pimc_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split sinks, each a list of pin, x and y, at the median of the longer side
# of their box until no group spans more than the given distance.
proc pimc_split_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= [pimc_dbu $span]} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pimc_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [pimc_split_sinks [lrange $sorted $half end] $span]]
}

# Put each bank gate at the centre of its sinks. A gate whose sinks span more
# than one cluster is copied, with the same clock, enable and test enable,
# and each copy takes the sinks of one cluster. The copies join no scan
# chain, since a gate has no scan path.
proc pimc_place_bank_gates {block span} {
  set gates [pimc_clock_gates $block bank]
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [pimc_loads $output] {
      lassign [$iterm getAvgXY] ok x y
      list $iterm $x $y
    }]
    if {[llength $sinks] == 0} continue
    set index 0
    foreach group [pimc_split_sinks $sinks $span] {
      set inst $gate
      if {$index > 0} {
        set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
        set net [odb::dbNet_create $block [$output getName]_$index]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set source [[$gate findITerm $pin] getNet]
          if {$source ne "NULL"} {
            [$inst findITerm $pin] connect $source
          }
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }

      # centre the cell on its sinks
      set master [$gate getMaster]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])) - [$master getWidth] / 2}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])) - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "bank clock gates placed at their sinks: [llength $gates] gates, $copies copies for clusters over $span um"
  return $copies
}

# Move a leaf buffer that stands far from the registers it drives to their
# centre, because the wire to them then sets their clock slew. Returns the
# number of buffers moved.
proc pimc_centre_leaf_buffers {block span} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![pimc_is_buffer $inst]} continue
    set output [[pimc_pin $inst output] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads [pimc_loads $output]
    if {[llength $loads] == 0} continue
    set leaf 1
    foreach iterm $loads {
      if {![regexp {^(DFF|SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [[pimc_pin $inst output] getAvgXY] ok driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [pimc_dbu $span]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Move the buffers that the tree builder strings in front of a root gate to
# the gate's output, so that the delay that balances the branches stops with
# the gate. A buffer counts when its net feeds nothing else.
proc pimc_lower_trunk_delay {block} {
  set moved 0
  foreach gate [pimc_clock_gates $block root] {
    set clock_pin [$gate findITerm CLK]
    set chain {}
    set net [$clock_pin getNet]
    while {[llength [pimc_loads $net]] == 1} {
      set driver [pimc_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![pimc_is_buffer $inst] || [[$inst getMaster] getName] eq $::pimc(clock_port_buffer)} break
      lappend chain $inst
      set net [[pimc_pin $inst input] getNet]
    }
    if {[llength $chain] == 0} continue

    # gate onto the trunk, chain between the gate and its loads
    set last_net [$clock_pin getNet]
    set first_input [pimc_pin [lindex $chain end] input]
    set output [[$gate findITerm GCLK] getNet]
    set loads [pimc_loads $output]
    $clock_pin disconnect
    $clock_pin connect $net
    $first_input disconnect
    $first_input connect $output
    foreach load $loads {
      $load disconnect
      $load connect $last_net
    }
    puts "  [$gate getName]: [llength $chain] buffers moved below the gate"
    incr moved [llength $chain]
  }
  return $moved
}
