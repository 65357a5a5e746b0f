# Kamet-PIMC scan flops

source $::env(PIMC_ROOT)/flow/common.tcl
set start [clock seconds]

# load the floorplan
pimc_read_libs
read_db $::pimc(results)/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin by hand, because the stock scan_replace
# fails on ASAP7. The twin keeps the instance name, CLK, D and QN. SE takes
# scan_en, and SI stays open until the chains are stitched after placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![pimc_is_flop $master] || [string match SDF* [$master getName]]} continue
  set twin [$db findMaster [pimc_scan_twin [$master getName]]]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {$missing ne ""} {
  error "[llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}
puts "scan: $swapped flops swapped for their scan twins"

# report the utilization of the first floorplan, scan flops in
set core [$block getCoreArea]
set core_area [expr {[pimc_um [$core dx]] * [pimc_um [$core dy]]}]
set logic 0.0
set physical 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[pimc_um [$master getWidth]] * [pimc_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical [expr {$physical + $area}]
  } else {
    set logic [expr {$logic + $area}]
  }
}
puts [format "utilization: %.2f%% of %.1f um2 (cells %.1f, macros %.1f); %.2f%% with %.1f um2 of taps" \
  [expr {100.0 * ($logic + $macros) / $core_area}] $core_area $logic $macros \
  [expr {100.0 * ($logic + $macros + $physical) / $core_area}] $physical]

# save the scan netlist
pimc_write 2_2_scan.odb
puts "scan done in [pimc_elapsed $start]"
