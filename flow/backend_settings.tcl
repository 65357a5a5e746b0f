# Kamet-PIMC clock tree and routing settings

# clock tree
set ::pimc(clock_layer) M5
# Copy a bank clock gate for each cluster of its sinks no wider than this
# (um), and place each copy at its cluster's centre, because a gate far from
# its sinks took over 100 ps on its wire at SS (r30).
set ::pimc(bank_cluster_span) 50

# Move a leaf buffer more than this (um, Manhattan) from the centre of its
# registers onto that centre.
set ::pimc(leaf_buffer_span) 20
set ::pimc(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::pimc(clock_root_buffer) BUFx16f_ASAP7_75t_L

# The tree builder skips a net that one of its own buffer masters drives
# (CTS-0105), and then left every hclk register on the port buffer's net.
# The port buffer is therefore a master outside the builder's list.
set ::pimc(clock_port_buffer) BUFx12_ASAP7_75t_L
set ::pimc(root_gate_cell) ICGx8DC_ASAP7_75t_L
set ::pimc(clock_pad_buffer) BUFx4_ASAP7_75t_L

# One pad buffer delays a group by about 30 ps at the slow corner. Balance the
# groups into 45 ps, because a window of 60 ps gave 92 ps at the rising edge
# on the global routes, SRAMs included (r38).
set ::pimc(clock_pad_delay) 30
set ::pimc(balance_window) 45
set ::pimc(balance_rounds) 2

# SRAM clock pins. A history SRAM's pin arrived up to 80 ps after the driver
# of its net, 24 um away, and the wire added 0.7 to 1.0 ps/um at the slow
# corner; each pad buffer in front of an SRAM gave about 33 ps. The estimate
# is kept high, so that an SRAM ends early, where pads can lift it, rather
# than late, where nothing can.
set ::pimc(hang_pin_delay) 80
set ::pimc(hang_wire_delay) 1.0
set ::pimc(hang_pad_delay) 33
set ::pimc(hang_buffer) BUFx8_ASAP7_75t_L
set ::pimc(max_insertion) 600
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

# Hold margin at the registers behind the input ports, given the same way as
# the SRAMs': the SDC's 10 ps and 40 ps more. rst_n into u_seq.rx_ok[1] had
# 24 ps of hold slack at this repair and missed by 13 ps at FF once routed
# (r46), because that register's routed clock came 61 ps after the mean
# arrival that the port's delay counts from.
set ::pimc(input_hold_uncertainty) 50

# Hold margin at the SI pins after a scan input port or a flop on another
# leaf net, given as a minimum delay during the repair, on top of the margin
# above. Such hops missed hold by up to 35.2 ps at FF once routed (r23), after
# meeting it at this repair.
set ::pimc(scan_hold_delay) 35

# Free the platform's delay cells for hold repair alone: one gives the delay
# of several buffers on a short scan hop.
set ::pimc(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::pimc(cts_repair_tns) 20

# routing
set ::pimc(min_clock_layer) M4

# Slew and capacitance margins (%) for the repair on the global routes. With
# 20% the repair aimed at 256 ps, and a 36-pin net reached 349 ps at SS once
# routed (r46), 36% over that aim, so the repair now aims at 224 ps.
set ::pimc(grt_slew_margin) 30
set ::pimc(grt_cap_margin) 20

# Hold back more of M2 and M3, where the router's violations lie, and less
# above: global route then moves demand up and still ends with no overflow
# (trials r25 and r32).
set ::pimc(route_adjustments) {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set ::pimc(route_iterations) 64
