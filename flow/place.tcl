# Kamet-PIMC placement repair and legalization

source $::env(PIMC_ROOT)/flow/common.tcl
source $::env(PIMC_ROOT)/flow/image.tcl
set start [clock seconds]

# load the stitched placement with its constraints
pimc_load 3_1_global.odb
set_dont_use [get_lib_cells $::env(DONT_USE)]

# repair and legalize
set step [clock seconds]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $::pimc(repair_tns) -skip_last_gasp
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
puts "repair and legalization done in [pimc_elapsed $step]"

# check macros, supplies and constraints again
global_connect
pimc_check_supplies
pimc_check_macros
pimc_check_constraints

# report the timing of each path group at the slow corner, ideal clocks
set report [open $::pimc(reports)/3_place_timing.txt w]
foreach group [sta::path_group_names] {
  set worst [find_timing_paths -path_group [list $group] -corner slow -path_delay max -group_path_count 1]
  if {$worst eq ""} continue
  set wns [[lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -corner slow -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack]}]
  }
  set line [format "slow %-24s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $group \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $failing]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $::pimc(reports)/3_place_paths.txt
report_design_area

# save the placed design and its picture
pimc_write 3_place.odb
pimc_save_image $::pimc(results)/3_place.def $::pimc(reports)/3_place.png
puts "placement done in [pimc_elapsed $start]"
