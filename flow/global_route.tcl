# Kamet-PIMC global routing

source $::env(PIMC_ROOT)/flow/common.tcl
set start [clock seconds]

# load the clock tree with the port budgets counted from it
set ::clock_tree_built 1
pimc_load 4_cts.odb
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_wire_rc -clock -layer $::pimc(clock_layer)
set block [ord::get_db_block]

# routing layers and capacity
set_routing_layers -signal $::pimc(min_layer)-$::pimc(max_layer) -clock $::pimc(min_clock_layer)-$::pimc(max_layer)
foreach {layer adjustment} $::pimc(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
set step [clock seconds]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::pimc(reports)/5_route_congestion.rpt -verbose
puts "global route done in [pimc_elapsed $step]"

# Time the global routes.
estimate_parasitics -global_routing

# report timing on the global routes
set report [open $::pimc(reports)/5_route_timing.txt w]
pimc_report_timing $report "global route"

# Repair slew and capacitance on the global routes with a margin, because
# routed nets came out up to 36% over the slew limit at SS (r18).
set step [clock seconds]
set before [llength [$block getInsts]]
repair_design -slew_margin $::pimc(grt_slew_margin) -cap_margin $::pimc(grt_cap_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::pimc(reports)/5_route_congestion_slew.rpt
# Tie the new cells' supplies before timing: global_connect after the
# estimate leaves parasitics that a later repair refuses (EST-0104, r53).
global_connect
estimate_parasitics -global_routing
pimc_check_supplies
puts "slew repair on the global routes done in [pimc_elapsed $step], [expr {[llength [$block getInsts]] - $before}] buffers"
pimc_report_timing $report "after slew repair"

# Repair hold on the global routes with the tree stage's margin. Run r53
# left 136 endpoints under 0 here (291 under 5 ps), 130 of them the
# coefficient hold registers, clocked up to 87 ps after the registers that
# launch their data at FF, and down to -18.8 ps: more than the routed ECO's
# flavour swaps can mend. The repair reroutes each net it touches, which
# took over 80 minutes for 6,000 endpoints in r25, so a count over the cap
# stops the flow rather than run for hours.
set step [clock seconds]
set hold_cap 2000
set hold_ends [llength [find_timing_paths -path_delay min -scenes fast -slack_max $::pimc(hold_margin) \
  -group_path_count $hold_cap -endpoint_path_count 1]]
if {$hold_ends >= $hold_cap} {
  error "$hold_ends endpoints under $::pimc(hold_margin) ps of hold on the global routes reach the cap of $hold_cap"
}
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $::pimc(hold_cells)]
repair_timing -hold -hold_margin $::pimc(hold_margin)
set_dont_use [get_lib_cells $::pimc(hold_cells)]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::pimc(reports)/5_route_congestion_hold.rpt
global_connect
estimate_parasitics -global_routing
pimc_check_supplies
puts "hold repair on the global routes done in [pimc_elapsed $step], $hold_ends endpoints under $::pimc(hold_margin) ps, [expr {[llength [$block getInsts]] - $before}] buffers"
pimc_report_timing $report "after hold repair"

# Repair setup on the global routes, where long nets that placement
# estimated as short ones now miss, and route the changed nets again. It
# runs only when asked for (GRT_SETUP_REPAIR=1), because it takes about 50
# minutes at this size.
if {[info exists ::env(GRT_SETUP_REPAIR)] && $::env(GRT_SETUP_REPAIR) eq "1"} {
  set step [clock seconds]
  repair_timing -setup -repair_tns $::pimc(cts_repair_tns) -skip_last_gasp
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::pimc(reports)/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "setup repair on the global routes done in [pimc_elapsed $step]"

  # tie the supply pins of the cells that the repair added
  global_connect
  pimc_check_supplies
  pimc_report_timing $report "after setup repair"
} else {
  puts "setup repair on the global routes skipped (GRT_SETUP_REPAIR is not 1)"
}

# Check and repair antennas only where the technology gives rules. ASAP7's
# gives none, and the check on the global routes then spent over half an
# hour finding nothing.
set antenna_layers [pimc_antenna_layers]
if {$antenna_layers > 0} {
  if {[check_antennas -report_file $::pimc(reports)/5_route_antennas_global.txt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
} else {
  puts "the technology gives no antenna rules: antennas neither checked nor repaired"
}
close $report

# save the global routes for the detailed router
pimc_write 5_1_grt.odb
puts "global routing done in [pimc_elapsed $start]"
