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
for {set round 0} {$round < $rounds} {incr round} {
  # Take the pins of the paths before any other query, since a hold slack
  # or a swap invalidates the paths found.
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max 0]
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
  puts [format "  round %d: %d failing endpoints, %d cells swapped, setup WNS %.1f ps" $round $failing $count \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  if {$count == 0} break
}
puts "flavour swaps done in [pimc_elapsed $step]"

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
    if {[dict exists $swaps $inst]} continue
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
close $report

pimc_write 5_2_eco.odb
puts "ECO done in [pimc_elapsed $start]"
