# Kamet-PIMC floorplan and placement settings

# outline
set ::pimc(utilization) 52.0
set ::pimc(aspect) 1.5
set ::pimc(core_margin) 1.08

# Core frozen with the RTL (commit 17e31aa): 52.00% at its first floorplan,
# and a die of 276.102 x 184.680 um with the margin.
set ::pimc(frozen_core) {273.942 182.520}

# Place the history columns as fractions of the core width, so that the plan's
# 219 um outline puts them at 50 and 133 um with a 50 um channel between.
set ::pimc(hist_west_x) [expr {50.0 / 219.0}]
set ::pimc(hist_east_x) [expr {133.0 / 219.0}]
set ::pimc(halo) 2.0

# standard-cell rows and taps
set ::pimc(site) asap7sc7p5t
set ::pimc(tap_distance) 25

# signal routing and pins
set ::pimc(min_layer) M2
set ::pimc(max_layer) M7
set ::pimc(pin_hor_layer) M4
set ::pimc(pin_ver_layer) M5

# scan
set ::pimc(chains) 8
set ::pimc(lockup_cell) DLLx1_ASAP7_75t_L
set ::pimc(scan_out_buffer) BUFx2_ASAP7_75t_L

# placement
set ::pimc(place_density) 0.62

# Let repair consider every flavour of a cell. The resizer otherwise skips
# cells that leak several times more than the one they replace, which kept
# it from swapping RVT cells to LVT on failing paths.
set ::pimc(sizing_leakage_limit) 100

# Repair every failing endpoint at placement, since the Booth netlist leaves
# few of them.
set ::pimc(repair_tns) 100

# clock tree
set ::pimc(clock_layer) M5
set ::pimc(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::pimc(clock_root_buffer) BUFx16f_ASAP7_75t_L

# The tree builder skips a net that one of its own buffer masters drives
# (CTS-0105), and then left every hclk register on the port buffer's net.
# The port buffer is therefore a master outside the builder's list.
set ::pimc(clock_port_buffer) BUFx12_ASAP7_75t_L
set ::pimc(root_gate_cell) ICGx8DC_ASAP7_75t_L
set ::pimc(clock_pad_buffer) BUFx4_ASAP7_75t_L

# One pad buffer delays a group by about 30 ps at the slow corner. Balance the
# groups into 60 ps, which leaves 20 ps of the skew limit to routing.
set ::pimc(clock_pad_delay) 30
set ::pimc(balance_window) 60
set ::pimc(balance_rounds) 2

# SRAM clock pins. A history SRAM's pin arrived up to 80 ps after the driver
# of its net, 24 um away, and the wire added 0.7 to 1.0 ps/um at the slow
# corner; each pad buffer in front of an SRAM gave about 33 ps. The estimate
# is kept high, so that an SRAM ends early, where pads can lift it, rather
# than late, where nothing can.
set ::pimc(hang_pin_delay) 80
set ::pimc(hang_wire_delay) 1.0
set ::pimc(hang_pad_delay) 33
set ::pimc(max_insertion) 300
set ::pimc(max_skew) 80
set ::pimc(max_clock_slew) 60

# Port registers of the core clock: sign-off wants them within 30 ps of the
# mean arrival. A moved group's own buffer takes about 25 ps at the slow corner.
set ::pimc(port_clock) clk
set ::pimc(port_window) 20
set ::pimc(port_lead) 25
set ::pimc(port_clock_buffer) BUFx8_ASAP7_75t_L

# Timing repair after the tree. The SDC's 10 ps hold uncertainty already
# stands in every check. A further 15 ps sent about 8,000 scan hops with 10
# to 20 ps of hold slack to repair, so the margin is kept small.
set ::pimc(hold_margin) 5

# Hold margin at the SRAMs' inputs, given as their clock pins' hold
# uncertainty during the repair: the SDC's 10 ps and 20 ps more. Their write
# enables missed hold by up to 23.6 ps at FF once routed (r18e), after
# meeting it at this repair.
set ::pimc(sram_hold_uncertainty) 30

# Free the platform's delay cells for hold repair alone: one gives the delay
# of several buffers on a short scan hop.
set ::pimc(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::pimc(cts_repair_tns) 20

# routing
set ::pimc(min_clock_layer) M4

# slew and capacitance margins (%) for the repair on the global routes
set ::pimc(grt_slew_margin) 20
set ::pimc(grt_cap_margin) 20

# Keep the platform's 0.25 on every layer: global route then ended with no
# overflow, and with M2 at 37% and M3 at 36% of their capacity.
set ::pimc(route_adjustments) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set ::pimc(route_iterations) 64
