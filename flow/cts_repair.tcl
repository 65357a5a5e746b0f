# Kamet-PIMC port registers and timing repair on the clock tree

source $::env(PIMC_ROOT)/flow/common.tcl
source $::env(PIMC_ROOT)/flow/clock.tcl
source $::env(PIMC_ROOT)/flow/stitch.tcl
set start [clock seconds]

# Load the tree with ideal-clock budgets first: the budgets with reference
# pins are read once, after the port registers have moved.
pimc_load 4_1_tree.odb
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]
set_wire_rc -clock -layer $::pimc(clock_layer)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set srams [pimc_srams $block]

proc pimc_count_named {prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Move the port registers of the core clock to the mean arrival, because
# their budgets count from it and the sign-off window is 30 ps. Each late
# group, taken by its clock net, gets a buffer of its own on the nearest
# earlier net of its branch, and every group is then delayed up to the mean.
set step [clock seconds]
set clock_pins [all_registers -clock_pins -clock $::pimc(port_clock)]
set clocked [dict create]
foreach pin $clock_pins {
  dict set clocked [sta::sta_to_db_pin $pin] 1
}
set port_registers [dict create]
# Leave out the scan ports, because scan_en reaches every scan flop and
# made all 17,224 registers port registers.
set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set endpoints [get_fanout -from $inputs -endpoints_only -flat]
set startpoints [get_fanin -to $outputs -startpoints_only -flat]
foreach pin [concat $endpoints $startpoints] {
  if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} continue
  if {$inst eq "NULL" || [pimc_is_macro $inst] || [pimc_is_gate $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  if {![dict exists $clocked $clock_pin]} continue
  dict set port_registers [$inst getName] $clock_pin
}
sta::worst_slack_cmd max
# Take the mean of the same late arrivals that the registers are measured
# by, because the mean that the budgets use carries no derate.
set arrivals [lmap pin $clock_pins {pimc_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "  mean arrival %.1f ps with the late derate, %.1f ps as the budgets take it" \
  $mean [mean_clock_arrival $::pimc(port_clock) slow]]
set late [dict create]
dict for {name clock_pin} $port_registers {
  if {[pimc_arrival [pimc_sta_pin $clock_pin]] > $mean + $::pimc(port_window)} {
    dict lappend late [$clock_pin getNet] $clock_pin
  }
}
puts [format "  %d port registers on %s, mean arrival %.1f ps, %d late groups" \
  [dict size $port_registers] $::pimc(port_clock) $mean [dict size $late]]
set moved 0
set moves {}
dict for {net pins} $late {

  # find the gate output or root above this leaf
  set top $net
  while {1} {
    set driver [pimc_driver $top]
    if {$driver eq "" || ![pimc_is_buffer [$driver getInst]]} break
    set top [[pimc_pin [$driver getInst] input] getNet]
  }

  # take the nearest net of the branch that arrives a buffer ahead of the mean
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set best ""
  foreach candidate [pimc_tree_nets $top] {
    set source [pimc_driver $candidate]
    if {$source eq "" || ![pimc_is_buffer [$source getInst]]} continue
    if {[pimc_arrival [pimc_sta_pin $source]] > $mean - $::pimc(port_lead)} continue
    lassign [$source getAvgXY] ok source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $candidate
      set nearest $distance
    }
  }
  if {$best eq ""} {
    puts "  no net of the branch of [$top getName] arrives early enough for [llength $pins] port registers"
    continue
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $best
  }
  lappend moves [list $pins $x $y]
}

# Remove the tree buffers that the moves left without a load, and then any
# buffer above them left the same way. A leaf whose registers were all port
# registers kept its buffer on a net with no sink, which got no wire and no
# parasitics, and the views' read-back failed on 20 such leaves (r46).
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![pimc_is_buffer $inst]} continue
    set input_net [[pimc_pin $inst input] getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
    set net [[pimc_pin $inst output] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    lappend idle $inst
  }
  if {[llength $idle] == 0} break
  foreach inst $idle {
    set net [[pimc_pin $inst output] getNet]
    [pimc_pin $inst input] disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "  $removed tree buffers left without a load removed"

# Buffer each moved group once every group is on its new net, because the
# parasitics must be estimated again between the moves and the buffers.
estimate_parasitics -placement
foreach move $moves {
  lassign $move pins x y
  set name portclk_[incr moved]
  insert_buffer -buffer_cell $::pimc(port_clock_buffer) -load_pins [lmap pin $pins {$pin getName}] \
    -location [list [pimc_um $x] [pimc_um $y]] -buffer_name $name -net_name ${name}_net
}
set delayed 0
for {set round 0} {$round < $::pimc(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set early [dict create]
  set earliest [dict create]
  dict for {name clock_pin} $port_registers {
    set arrival [pimc_arrival [pimc_sta_pin $clock_pin]]
    if {$arrival < $mean - $::pimc(port_window)} {
      set net [$clock_pin getNet]
      dict lappend early $net $clock_pin
      if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
        dict set earliest $net $arrival
      }
    }
  }

  # delay the early port registers of each net together, beside the first
  set count 0
  dict for {net pins} $early {
    set needed [expr {int(round(($mean - [dict get $earliest $net]) / $::pimc(clock_pad_delay)))}]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    for {set index 0} {$index < $needed} {incr index} {
      insert_buffer -buffer_cell $::pimc(clock_pad_buffer) -load_pins [lmap pin $pins {$pin getName}] \
        -location [list [pimc_um $x] [pimc_um $y]] -buffer_name clkport -net_name clkport_net
      incr count
    }
  }
  incr delayed $count
  if {$count == 0} break
}

# Reorder the scan chains by leaf clock net, now that every register has its
# final clock net.
set step [clock seconds]
set scan_hops [pimc_reorder_chains $::pimc(results)/scan_chains.txt]
puts "scan chains reordered in [pimc_elapsed $step], [llength $scan_hops] SI pins after a port or another leaf net"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set spread {}
dict for {name clock_pin} $port_registers {
  lappend spread [expr {[pimc_arrival [pimc_sta_pin $clock_pin]] - $mean}]
}
puts [format "port registers moved in %d groups and delayed with %d buffers in %s, now %.1f to %.1f ps from the mean" \
  $moved $delayed [pimc_elapsed $step] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean arrival.
set ::clock_tree_built 1
pimc_read_flow_sdc

estimate_parasitics -placement

# repair setup at the slow corner and hold at the fast one
set step [clock seconds]
repair_timing -setup -repair_tns $::pimc(cts_repair_tns) -skip_last_gasp
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $::pimc(hold_cells)]

# Repair the SRAMs' inputs with a larger hold margin, held as extra hold
# uncertainty on their clock pins for the repair alone, because an SRAM's
# clock wire comes out longer once routed than its estimate.
set sram_clocks [lmap macro [dict values $srams] {pimc_sta_pin [$macro findITerm clk]}]
set_clock_uncertainty -hold $::pimc(sram_hold_uncertainty) $sram_clocks

# Repair the registers behind the input ports with a larger margin too,
# because a path from a port has no launching clock to share the routed
# tree's delay.
# The search stops at its cap, so a set that reaches the cap stops the flow
# rather than leave registers out (run r47 found 817).
set input_clocks {}
set input_cap 5000
set input_ends [find_timing_paths -from $inputs -path_delay min -scenes fast -group_path_count $input_cap \
  -endpoint_path_count 1]
if {[llength $input_ends] >= $input_cap} {
  error "[llength $input_ends] endpoints behind the input ports reach the search's cap of $input_cap"
}
foreach path_end $input_ends {
  if {[catch {sta::sta_to_db_inst [[get_property $path_end endpoint] instance]} inst]} continue
  if {$inst eq "NULL" || [pimc_is_macro $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    lappend input_clocks [pimc_sta_pin $clock_pin]
  }
}
set_clock_uncertainty -hold $::pimc(input_hold_uncertainty) $input_clocks

# Repair the scan hops between leaf nets and from the scan input ports with
# a larger hold margin, held as a minimum delay on their SI pins for the
# repair alone, because the routed tree spreads wider than its estimate and
# a hop between leaves takes that spread as hold loss.
set scan_pins [lmap iterm $scan_hops {pimc_sta_pin $iterm}]
set_min_delay $::pimc(scan_hold_delay) -to $scan_pins
repair_timing -hold -hold_margin $::pimc(hold_margin)
unset_path_exceptions -hold -to $scan_pins
unset_clock_uncertainty -hold $sram_clocks
unset_clock_uncertainty -hold $input_clocks
set_dont_use [get_lib_cells $::pimc(hold_cells)]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement -verbose
# No optimize_mirroring here. Its candidates come from a hash map keyed by
# the nets' addresses in memory (OpenROAD's source of the optimize_mirroring
# command), so nets of equal length are taken in an order that can change
# from run to run: runs r47 and r49 read the same tree database and mirrored
# 50,344 and 50,346 cells, and their routes and timing models differed.
estimate_parasitics -placement
puts "timing repair and legalization done in [pimc_elapsed $step], $hold_buffers hold buffers"

# check supplies and constraints again
global_connect
pimc_check_supplies
pimc_check_macros
pimc_check_constraints

# report the tree at each corner: every register and SRAM clock pin
set report [open $::pimc(reports)/4_cts_clock.txt w]
set misses {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  foreach corner {slow fast} {
    set times {}
    set sram_times {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend times $time
      if {[pimc_is_macro [sta::sta_to_db_inst [$pin instance]]]} {
        lappend sram_times $time
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-5s %-4s %6d sinks  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" $clock $corner \
      [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    if {[llength $sram_times] > 0} {
      append line [format ", SRAMs %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts $line
    puts $report $line
    if {$corner eq "slow" && $high > $::pimc(max_insertion)} {
      lappend misses [format "%s insertion %.1f ps over %d ps" $clock $high $::pimc(max_insertion)]
    }
    if {$corner eq "slow" && $high - $low > $::pimc(max_skew)} {
      lappend misses [format "%s skew %.1f ps over %d ps" $clock [expr {$high - $low}] $::pimc(max_skew)]
    }
  }
}

# report setup at the slow corner and hold at the fast one
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set lines [list \
  [format "setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
  [format "hold at fast: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
  [format "buffers: %d for balance, %d for the SRAMs, %d for the port registers, %d for hold" \
    [pimc_count_named clkpad] [pimc_count_named clkhang] [expr {[pimc_count_named portclk] + [pimc_count_named clkport]}] $hold_buffers]]
foreach miss $misses {
  lappend lines "clock tree limit missed: $miss"
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_cts -out_file $::pimc(reports)/4_cts_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $::pimc(reports)/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $::pimc(reports)/4_cts_paths.txt
report_design_area

# save the design with its tree
pimc_write 4_cts.odb
puts "port registers and repair done in [pimc_elapsed $start]"
