# Gwydir-RX six-tap lane sign-off configuration, the top level with four tone lane blocks
include = ["signoff/rx_lane_t6.limits.toml", "signoff/rx_lane_t6_bumps.toml"]
design = "designs/rx_lane_t6.json"
patience = 3

[files]
synth = "build/t6/rx_lane_t6/synth.v"
def = "build/t6/rx_lane_t6/final.def"
gds = "build/t6/rx_lane_t6/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/t6/rx_lane_t6_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t6/rx_lane_t6_shift.sdc"]

# the tone lane, hardened once and placed four times, with views written one corner to a session
[[macro]]
name = "rx_tone_lane"
lef = "build/t6/rx_tone_lane/views/rx_tone_lane.lef"
gds = "build/t6/rx_tone_lane/final.gds"
lib = { slow = "build/t6/rx_tone_lane/views/rx_tone_lane_ss.lib", typical = "build/t6/rx_tone_lane/views/rx_tone_lane_tt.lib", fast = "build/t6/rx_tone_lane/views/rx_tone_lane_ff.lib" }

# macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the flow after the floorplan"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lock-up latches join host_clk and hclk flops to rx_clk scan chains"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave tells a transfer by htrans[1] alone (BUSY and IDLE are both no transfer), and takes every access as a single word whatever its burst or protection"

# crossings
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_clocking.u_rx_reset.stage1"]
reason = "outside reset pin, asserted asynchronously and released through two rx_clk flops"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_clocking.u_host_reset.stage1"]
reason = "outside reset pin, asserted asynchronously and released through two host_clk flops"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocking.u_ahb_reset.stage1"]
reason = "outside reset pin, asserted asynchronously and released through two hclk flops"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_ahb_reset.q", "u_clocking.u_host_reset.q", "u_clocking.u_rx_reset.q"]
reason = "each domain's synchronized reset is passed through two flops into every other domain that shares a crossing with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.u_rx.answer_toggle", "u_ahb.u_rx.ready", "u_fec_if.rptr_gray", "u_packer.wptr_gray"]
reason = "request and answer toggles and the ready flag of the AHB bridge, and the FIFO's Gray pointers, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr", "u_ahb.request_regions"]
reason = "the bridge's held request: loaded before the request toggle flips and read in rx_clk only after the synchronized toggle shows the change"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_rx.answer_error", "u_ahb.u_rx.answer_data"]
reason = "the bridge's held answer: loaded before the answer toggle flips and read in hclk only after the synchronized toggle shows the change"

# outline fixed at RTL freeze: a core of 303.264 x 189.540 um
[[goal]]
figure = "core_area_um2"
min = 57480.4
max = 57480.9

# the counters of release 2.0, cleared by any write with the clear winning over an event
[[fault]]
patch = "tests/cases/fault_counters_cleared_by_write.patch"
fails = "bench"
