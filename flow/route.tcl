# Kamet-PIMC detailed routing

source $::env(PIMC_ROOT)/flow/common.tcl
set start [clock seconds]

# load the global routes
set ::clock_tree_built 1
pimc_load 5_1_grt.odb
set_routing_layers -signal $::pimc(min_layer)-$::pimc(max_layer) -clock $::pimc(min_clock_layer)-$::pimc(max_layer)
set report [open $::pimc(reports)/5_route_timing.txt a]
set antenna_layers [pimc_antenna_layers]

# Stop the router after ROUTE_PASSES passes when make is given a count. A
# first pass of the full design takes one, since each takes about two hours
# at eight threads, and leaves the rest to the DRC count below. The router
# numbers its passes from 0 and ends after the one that -droute_end_iter
# names, so a count of 1 is -droute_end_iter 0.
set last_pass $::pimc(route_iterations)
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set last_pass [expr {$::env(ROUTE_PASSES) - 1}]
}
puts "detailed route: last pass $last_pass, counted from 0"

# detailed route
set step [clock seconds]
write_guides $::pimc(results)/route.guide
detailed_route -output_drc $::pimc(reports)/5_route_drc.rpt -output_maze $::pimc(results)/maze.log \
  -droute_end_iter $last_pass -drc_report_iter_step 5 -verbose 1
puts "detailed route done in [pimc_elapsed $step]"

# count the router's violations and the antennas on the final wires
set violations 0
if {[file exists $::pimc(reports)/5_route_drc.rpt]} {
  set drc [open $::pimc(reports)/5_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
} else {
  set violations unknown
  puts "the router wrote no violation report, so sign-off's DRC alone judges the wires"
}
set antennas 0
if {$antenna_layers > 0} {
  set antennas [check_antennas -report_file $::pimc(reports)/5_route_antennas.txt]
  set antenna_text "$antennas antenna violations"
} else {
  set antenna_text "antennas not checked (the technology gives no antenna rules)"
}
set lines [list "detailed route: $violations router violations, $antenna_text"]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_design_area

# Save the routed design even with violations left, so that fill, the GDS
# and sign-off's DRC still run on it. The count stands in the report above.
if {$violations ne "0" || $antennas > 0} {
  puts "routing left $violations router violations, $antenna_text"
}
pimc_write 5_route.odb
puts "routing done in [pimc_elapsed $start]"
