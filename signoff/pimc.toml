include = "signoff/pimc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pimc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc/base/6_final.odb"
gds = "build/flow/results/asap7/pimc/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes to another clock or another root branch"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike and BUSY as IDLE, so a transfer is decided by HTRANS[1] alone"

# configuration transfer between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_tgl", "u_cfg.ack_tgl", "u_seq.core_busy"]
reason = "request and acknowledge toggles of the configuration transfer, and the core-unavailable level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.image"]
to = ["u_cfg.cfg_next"]
reason = "the image is held while its request toggle is in flight, and the core captures it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status"]
to = ["u_ahb.ahb_hrdata", "u_ahb.cfg_count", "u_ahb.cfg_index", "u_ahb.sram_rdata"]
reason = "the status changes only when the core applies a transfer or ends its SRAM read, a cycle before the acknowledge toggles, and a core reset leaves it as it is, so it holds until the next request, which the register file sends only after it has taken the status on the believed acknowledge"

# rst_n into the always-on root gate's enable, timed for hold only
[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["u_clkroot.u_gate_aon.u_cell.ENA"]
reason = "the enable flop beside the gate holds 1 from the first clk edge on, so rst_n reaches the gate's latch only before that edge, at power-on, while it is held low; the assertion a_aon_open checks the flop at every edge out of reset"

[[mode]]
name = "func"
sdc = ["constraints/func/pimc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/pimc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# resets, synchronous to their own clocks
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock inputs
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports, held in function by scan_en low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift: every port against the 100 MHz tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# hand-off views committed from run r23
[[rebuilt]]
committed = "views/pimc.lef"
built = "build/flow/results/asap7/pimc/base/pimc.lef"

[[rebuilt]]
committed = "views/pimc_slow.lib"
built = "build/flow/results/asap7/pimc/base/pimc_slow.lib"

[[rebuilt]]
committed = "views/pimc_typ.lib"
built = "build/flow/results/asap7/pimc/base/pimc_typ.lib"

[[rebuilt]]
committed = "views/pimc_fast.lib"
built = "build/flow/results/asap7/pimc/base/pimc_fast.lib"
