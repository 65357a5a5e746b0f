# Kamet-PIMC functional mode

set_units -time ps -capacitance fF

# core and fabric clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Hold scan off in function: the clock gates then pass their enables, and the
# scan multiplexers select the functional data.
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because both macros have typical views only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# transmit, west edge
set_input_delay {*}$core -max 500 [get_ports {tx_valid* tx_i* tx_q*}]
set_input_delay {*}$core -min 0 [get_ports {tx_valid* tx_i* tx_q*}]
set_output_delay {*}$core -max 500 [get_ports tx_ready*]
set_output_delay {*}$core -min 0 [get_ports tx_ready*]

# receive, south edge
set_input_delay {*}$core -max 400 [get_ports {rx_valid* rx_i* rx_q*}]
set_input_delay {*}$core -min 0 [get_ports {rx_valid* rx_i* rx_q*}]
set_output_delay {*}$core -max 400 [get_ports rx_ready*]
set_output_delay {*}$core -min 0 [get_ports rx_ready*]

# corrected output, north edge
set_input_delay {*}$core -max 450 [get_ports cor_ready*]
set_input_delay {*}$core -min 0 [get_ports cor_ready*]
set_output_delay {*}$core -max 450 [get_ports {cor_valid* cor_i* cor_q*}]
set_output_delay {*}$core -min 0 [get_ports {cor_valid* cor_i* cor_q*}]

# AHB-Lite, east edge
set_input_delay {*}$fabric -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1800 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# synchronous resets
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 2000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Cut setup from rst_n to the always-on gate's enable. The enable flop beside
# it holds 1 from the first clk edge on (D tied low, output QN), so rst_n opens
# the gate only before that edge, at power-on, while it is held low. The
# assertion a_aon_open checks that the flop is 1 at every edge out of reset.
# Hold stays timed, because a rise of rst_n just after the first edge must not
# close the gate's latch on that edge.
set_false_path -setup -from [get_ports rst_n] -to [get_pins u_clkroot.u_gate_aon.u_cell/ENA]

# Time the chain ports in function too, since the chain flops keep their scan
# data checks. Chain 7 begins in the hclk domain, and every chain ends in clk.
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound the clock-domain crossings instead of cutting them. clk and hclk are
# asynchronous, and only the held configuration image, the held status, their
# toggles and the core-unavailable level cross, each into a synchronizer or a
# register that a synchronized toggle enables. One core period keeps the held
# data ahead of its toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Drop hold on the crossings, because the receiving side never samples held
# data in the cycle in which it changes.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
