# Kamet-PIMC timing ECO on the routed design

source $::env(PIMC_ROOT)/flow/common.tcl
set start [clock seconds]

# load the routed design with its wires' parasitics, extracted in a session
# of their own, ahead of the constraints
set ::clock_tree_built 1
pimc_load 5_route.odb $::pimc(results)/5_2_eco_routed.spef
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]

set report [open $::pimc(reports)/5_2_eco_timing.txt w]
pimc_report_timing $report "routed"

# note each cell's master and outline before the swaps
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# Swap the cells of the failing setup paths to their SLVT twins, and
# nothing else. The flavours of a cell share its outline and pins, so every
# routed wire stays valid and the router need not run again. A cell whose
# hold slack is under the guard keeps its flavour. repair_timing's own swap
# move stopped here with a crash in the global router's callback, so the
# swaps are made directly.
proc pimc_slvt_twin {name} {
  if {[regexp {^(.*_ASAP7_75t)_(L|R)$} $name -> base]} {
    return ${base}_SL
  }
  return ""
}
set step [clock seconds]
set db [ord::get_db]
set rounds 3
set path_count 2000
set hold_guard 10
# Swap on every path under this setup slack (ps), not only the failing ones:
# sign-off's extraction read two input-port paths of run r49 0.3 ps short
# where the flow's read them met after the swaps.
set setup_target 2
for {set round 0} {$round < $rounds} {incr round} {
  # Take the pins of the paths before any other query, since a hold slack
  # or a swap invalidates the paths found.
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $setup_target]
  set failing [llength $ends]
  set pins {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
  }
  set ends {}

  # choose the cells, then swap them
  set swaps [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[dict exists $swaps $inst]} continue
    set twin [$db findMaster [pimc_slvt_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL" || [get_property $pin slack_min] < $hold_guard} continue
    dict set swaps $inst $twin
  }
  set count [dict size $swaps]
  dict for {inst twin} $swaps {
    $inst swapMaster $twin
  }
  puts [format "  round %d: %d endpoints under %d ps, %d cells swapped, setup WNS %.1f ps" $round $failing $setup_target $count \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  if {$count == 0} break
}
puts "flavour swaps done in [pimc_elapsed $step]"

# Swap the driver of each pin over the slew limit at any corner to its SLVT
# twin, which drives the same wires with a faster edge, where the driver's
# hold slack at FF stays above the guard. Run r47 left 2 pins at 323.7 ps at
# SS on one net driven by an INVx1 (LVT); its SLVT twin gave 281.5 ps. The
# hold swaps below leave these drivers alone.
proc pimc_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [string match "-*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
      continue
    }
    error "unparsed line in the slew report: $line"
  }
  return $pins
}
set step [clock seconds]
set slew_kept [dict create]
set slew_pins [pimc_slew_pins]
foreach name $slew_pins {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[dict exists $slew_kept $inst]} continue
    set twin [$db findMaster [pimc_slvt_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL" || [get_property $driver slack_min] < $hold_guard} continue
    $inst swapMaster $twin
    dict set slew_kept $inst 1
  }
}
set left [llength [pimc_slew_pins]]
set line "slew swaps: [llength $slew_pins] pins over the limit, [dict size $slew_kept] drivers swapped, $left pins over after"
puts $line
puts $report $line
puts "slew swaps done in [pimc_elapsed $step]"

# Swap the cells of the failing hold paths at FF to their RVT twins, where
# the pin's setup slack at SS covers the slower cell. New hold buffers would
# need the router again, which takes longer than the whole stage.
proc pimc_rvt_twin {name} {
  if {[regexp {^(.*_ASAP7_75t)_(L|SL)$} $name -> base]} {
    return ${base}_R
  }
  return ""
}
set step [clock seconds]
set setup_guard 30
for {set round 0} {$round < $rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max 0]
  set failing [llength $ends]
  set pins {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
  }
  set ends {}

  set swaps [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[dict exists $swaps $inst] || [dict exists $slew_kept $inst]} continue
    set twin [$db findMaster [pimc_rvt_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL" || [get_property $pin slack_max] < $setup_guard} continue
    dict set swaps $inst $twin
  }
  set count [dict size $swaps]
  dict for {inst twin} $swaps {
    $inst swapMaster $twin
  }
  puts [format "  hold round %d: %d failing endpoints, %d cells swapped, hold WNS %.1f ps" $round $failing $count \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  if {$count == 0} break
}
puts "hold swaps done in [pimc_elapsed $step]"

# Swap the register at each hold endpoint under the target at FF to its RVT
# twin, whose hold requirement is smaller, where that raises the register's
# worst hold slack, leaves it at zero or more, and keeps its setup slack
# above the guard. Run r47's last 5 failing endpoints (-1.4 ps, every driver
# on them RVT already) gained 1.7 to 3.1 ps so, with over 700 ps of setup
# slack left at their D pins. The target leaves a little margin for the
# sign-off's own extraction, which read r47's worst hold 0.02 ps apart from
# the flow's.
proc pimc_reg_worst {inst} {
  set worst_hold 1e9
  set worst_setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold ne "" && $hold < $worst_hold} {
      set worst_hold $hold
    }
    if {$setup ne "" && $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  return [list $worst_hold $worst_setup]
}
set step [clock seconds]
set register_target 2
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count $path_count \
  -endpoint_path_count 1 -slack_max $register_target]
set end_pins {}
foreach path_end $ends {
  lappend end_pins [get_property $path_end endpoint]
}
set ends {}
set registers 0
foreach pin $end_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set twin [$db findMaster [pimc_rvt_twin [$master getName]]]
  # flip-flops only: a clock gate's or a lockup latch's flavour moves the
  # clocks behind it (a first trial that swapped them too left setup at SS
  # 1.35 ns short)
  if {$twin eq "NULL" || ![regexp {^(SDF|DFF)} [$master getName]]} continue
  set before_hold [lindex [pimc_reg_worst $inst] 0]
  $inst swapMaster $twin
  # Recompute every delay before judging the swap. Read incrementally, two
  # swaps of run r49 made setup at SS look 0.8 ns short and were undone,
  # where the same swaps read setup met in a fresh session (record r48).
  sta::delays_invalid
  lassign [pimc_reg_worst $inst] hold setup
  set design_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$hold <= $before_hold || $hold < 0 || $setup < $setup_guard || $design_setup < 0} {
    puts [format "  kept %s: hold %.1f to %.1f ps, setup %.1f ps, design setup %.1f ps" [$inst getName] \
      $before_hold $hold $setup $design_setup]
    $inst swapMaster $master
    # timing after a swap back read setup at SS 1.35 ns short in a trial,
    # and right once the design was read again: recompute every delay
    sta::delays_invalid
    continue
  }
  incr registers
}
set line [format "register swaps: %d of %d hold endpoints under %d ps, hold WNS %.1f ps" $registers [llength $end_pins] \
  $register_target \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $line
puts $report $line
puts "register swaps done in [pimc_elapsed $step]"

# count the swaps and stop on any change of outline
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added instance $name, which has no routes"
  }
  lassign [dict get $before $name] master width height
  set now [$inst getMaster]
  if {[$now getName] eq $master} continue
  if {[$now getWidth] != $width || [$now getHeight] != $height} {
    error "the ECO changed the outline of $name from $master to [$now getName]"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the ECO removed instances"
}
set line "flavour swaps: $swapped cells"
puts $line
puts $report $line
pimc_report_timing $report "after the swaps"
set line "after the swaps, pins over the slew limit: [llength [pimc_slew_pins]]"
puts $line
puts $report $line
close $report

pimc_write 5_2_eco.odb
puts "ECO done in [pimc_elapsed $start]"
