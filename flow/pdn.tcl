# Kamet-PIMC power grid

source $::env(PIMC_ROOT)/flow/common.tcl
set start [clock seconds]

# load the scan floorplan
pimc_read_libs
read_db $::pimc(results)/2_2_scan.odb
pimc_set_rc

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, sparse M7 straps, and
# M8 and M9 straps that carry the block pins, where the chip's straps land.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts out, because pdngen's default arrays break the
# deck's cut spacing (45 nm on V6).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the SRAMs' M4 supply pins to the M5 and M6 straps that pass over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::pimc(macros) \
  -halo [list $::pimc(halo) $::pimc(halo) $::pimc(halo) $::pimc(halo)]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# check every supply pin on its net and every net in one piece
pimc_check_supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid check failed on $net"
  }
}

# save the gridded floorplan
pimc_write 2_3_pdn.odb
puts "power grid done in [pimc_elapsed $start]"
