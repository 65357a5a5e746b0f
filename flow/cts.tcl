# Kamet-PIMC clock tree

source $::env(PIMC_ROOT)/flow/common.tcl
source $::env(PIMC_ROOT)/flow/clock.tcl
set start [clock seconds]

# load the placed design with its constraints
pimc_load 3_place.odb
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]

# Estimate tree wires as M5, because the platform's clock value (51 ohm/um)
# is that of the thin layers and the tree is routed above M4.
set_wire_rc -clock -layer $::pimc(clock_layer)

# Drive each clock port from a root buffer at its pin, because the board's
# driver is weak and the tree builder places its root at the sinks' centre.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [pimc_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [pimc_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::pimc(clock_port_buffer) -net [$bterm getName] -location [list $x $y] \
      -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_port
  }
}

# Give the root clock gates, those on a port buffer's net, the strongest
# drive, because the synthesized ICGx2 took 73 ps with a 149 ps output slew
# on the always-on branch at the slow corner.
set root_gate [[ord::get_db] findMaster $::pimc(root_gate_cell)]
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [pimc_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::pimc(clock_port_buffer)} continue
  $inst swapMaster $root_gate
  incr strengthened
}
puts "root clock gates made $::pimc(root_gate_cell): $strengthened"

# place the bank gates at their sinks, one copy for each cluster
pimc_place_bank_gates $block $::pimc(bank_cluster_span)
detailed_placement

# take the SRAM clock pins off their nets
set srams [pimc_srams $block]
set sram_roots [dict create]
dict for {key macro} $srams {
  set pin [$macro findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$macro getName] has no connected clk pin"
  }
  dict set sram_roots $key [$pin getNet]
  $pin disconnect
}

# Build the tree from LVT buffers, without dummy loads, which would be
# inverters of any flavour. The builder's latency balancing stays on: without
# it the gated branches spread over 350 ps.
set step [clock seconds]
clock_tree_synthesis -buf_list $::pimc(clock_buffers) -root_buf $::pimc(clock_root_buffer) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Move leaf buffers to their registers where the builder left them far
# away. One stood 40 um from its seven registers, whose clock pins then saw
# 66 ps of slew at the typical corner on the global routes (r42).
set centred [pimc_centre_leaf_buffers $block $::pimc(leaf_buffer_span)]
puts "leaf buffers moved to their registers: $centred"

# Legalize the tree's buffers before they are used as places to pad, because
# the builder can put one outside the core beside an edge (r37).
detailed_placement
puts "clock tree built in [pimc_elapsed $step]"

# Move the builder's delay chains from the ungated trunk to below the root
# gates, where they stop while the carrier is muted.
set lowered [pimc_lower_trunk_delay $block]
estimate_parasitics -placement
puts "trunk delay moved below the root gates: $lowered buffers"

# Balance the register groups of each clock, because the builder's
# estimate leaves them spread over 120 ps.
set step [clock seconds]
set padded 0
foreach clock [all_clocks] {
  incr padded [pimc_balance [get_full_name $clock]]
}
puts "register groups balanced with $padded buffers in [pimc_elapsed $step]"

# Hang each SRAM on its own tree at the mean arrival of the registers that
# drive its inputs, because the tree builder would put the SRAMs on a macro
# tree of their own, about 150 ps early. The SRAM takes the buffer-driven net
# of its tree nearest to it that is not later once the wire to the SRAM is
# counted, and buffers then make up the difference. A gate's own output net
# is left alone, since a long wire there slows its whole branch.
set step [clock seconds]
sta::worst_slack_cmd max
set targets [dict create]
set distant {}
dict for {key macro} $srams {
  set drivers [pimc_input_registers $macro]
  if {[llength $drivers] == 0} {
    error "no register drives SRAM [$macro getName]"
  }
  set target [expr {[tcl::mathop::+ {*}[lmap clock $drivers {pimc_arrival [pimc_sta_pin $clock]}]] / [llength $drivers]}]
  dict set targets $key $target
  set pin [$macro findITerm clk]
  set best ""
  set earliest ""
  foreach net [pimc_tree_nets [dict get $sram_roots $key]] {
    set source [pimc_driver $net]
    if {![pimc_is_buffer [$source getInst]]} continue
    set distance [pimc_distance $source $pin]
    set arrival [expr {[pimc_arrival [pimc_sta_pin $source]] + $::pimc(hang_pin_delay) + [pimc_um $distance] * $::pimc(hang_wire_delay)}]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
    if {$arrival > $target} continue
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  if {$earliest eq ""} {
    error "the tree of [[dict get $sram_roots $key] getName] has no buffer-driven net"
  }

  # take the earliest net where none arrives in time
  if {$best eq ""} {
    set best $earliest
    set nearest [pimc_distance [pimc_driver $best] $pin]
    puts [format "  %-2s no net arrives before %.1f ps, so it takes %s at about %.1f ps" $key $target \
      [$best getName] $earliest_arrival]
  }

  # Hang an SRAM on a net more than a cluster away through a buffer of its
  # own beside the pin, so that the long wire does not carry the SRAM's pin.
  # Without it P1 and P3 took nets 190 and 250 um away and came 53 and
  # 100 ps late at SS (r33).
  if {[pimc_um $nearest] > $::pimc(bank_cluster_span)} {
    puts [format "  %-2s takes %s %.0f um away through a buffer" $key [$best getName] [pimc_um $nearest]]
    lappend distant $pin
  }
  $pin connect $best
}

# Buffer the distant SRAMs once all are connected, because the parasitics
# must be estimated again between the moves and the buffers.
estimate_parasitics -placement
foreach pin $distant {
  lassign [$pin getAvgXY] ok x y
  insert_buffer -buffer_cell $::pimc(hang_buffer) -load_pins [list [$pin getName]] \
    -location [list [pimc_um $x] [pimc_um $y]] -buffer_name clkhang -net_name clkhang_net
}

# Pad each SRAM by the buffer count nearest its target, because a count
# rounded down left them up to one buffer early (26 ps for H3 in r38).
set hung 0
for {set round 0} {$round < $::pimc(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set count 0
  dict for {key macro} $srams {
    set pin [$macro findITerm clk]
    set arrival [pimc_arrival [pimc_sta_pin $pin]]
    set needed [expr {int(round(([dict get $targets $key] - $arrival) / $::pimc(hang_pad_delay)))}]
    puts [format "  %-2s %-44s round %d: %7.1f ps for %7.1f ps on %s" $key [$macro getName] $round \
      $arrival [dict get $targets $key] [[$pin getNet] getName]]
    if {$needed > 0} {
      incr count [pimc_pad $pin $needed clkhang]
    }
  }
  incr hung $count
  if {$count == 0} break
}
detailed_placement
estimate_parasitics -placement
puts "SRAMs hung on the register tree with $hung buffers in [pimc_elapsed $step]"

# save the tree before the port registers and the repair
pimc_write 4_1_tree.odb
puts "clock tree done in [pimc_elapsed $start]"
